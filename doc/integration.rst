====================================
Chartreuse-NOC integration notes
====================================

1. Design
=========

``cnoc_fabric`` is one on-die torus fabric of eight router tiles with its link
stations, local-port units, flit counters and APB register block. The die
carries two of them, one per compute half. Each fabric connects eight compute
clusters through local ports and the management processor through APB, and is
delivered as a hardened block with the router tile ``cnoc_tile`` hardened
inside it. Its outline is a 3x3 grid of tile sites with the north-east site
missing, and the management processor and fuse bank are placed in that
notch. With the 102.6 um tile the outline is 379.782 x 365.310 um, and the
notch runs from (277.290, 261.900) to the north-east corner (fabric run 07).
The notch holds no cell, wire, supply shape or bump of the fabric.

2. Clocks
=========

The clock inputs are listed in the following table.

========  ========================  ==============================  ===================================
Pin       Frequency                 Relation                        Pin position
========  ========================  ==============================  ===================================
``clk``   1.35 GHz in ``func``,     fabric clock                    notch strip, nearest the fabric's
          100 MHz in ``shift``                                      centre
``pclk``  100 MHz in both modes     asynchronous to ``clk``         notch strip, nearest the processor
========  ========================  ==============================  ===================================

In mode ``func`` ``clk`` may also run slower. ``rst_n`` must then stay low for
the longer of 32 ns and 44 ``clk`` cycles, and the wait states of the
Chartreuse-NOC interface, section 5.1, hold at 1.35 GHz only.

The constraints of each mode are in the constraints folder, one SDC per level
and mode. The test pins select the mode as follows.

===========  ===========  ===============
Mode         ``scan_en``  ``test_mode``
===========  ===========  ===============
``func``     0            0
``shift``    1            1
===========  ===========  ===============

3. Resets
=========

Both resets are active low and asynchronous at the pins, and each is
synchronized inside the fabric. Their order of assertion and release is free.
The minimum low times, with their reasons, are given in the Chartreuse-NOC
specification, section 7.3, and are listed in the following table for
integration.

=============  ===========  ================================
Pin            Domain       Minimum low time
=============  ===========  ================================
``rst_n``      ``clk``      32 ns, with ``clk`` running
``presetn``    ``pclk``     30 ns, with ``pclk`` running
=============  ===========  ================================

The ``rst_n`` length also spans three ``pclk`` periods, which the APB side
needs to see a fabric reset, so ``pclk`` must run during a fabric reset.
``pclk`` may stop while no APB access is in progress and neither reset is
asserted.
While ``test_mode`` is 1 both resets are held released inside the fabric, so
scan shift is never disturbed. A cluster's own reset reaches the fabric only
through its ``loc<r>_in_ready`` pin, which must stay low for at least 4
``clk`` cycles.

4. Scan
=======

The fabric has 37 scan chains, each with its own ``scan_in`` and ``scan_out``
bit. Every tile has four chains on ``clk``, which the top wires straight to
its pins. They shift at 100 MHz in mode ``shift``, and no chain crosses a
clock domain. The chains are listed in the following table. Their lengths are
given in the Chartreuse-NOC specification, section 7.4.

===========  ===========  ================================================
Chain        Clock        Content
===========  ===========  ================================================
0 to 31      ``clk``      chain 4r + c is chain c (0 to 3) of tile r (0 to 7)
32 to 35     ``clk``      the top's own flops in the ``clk`` domain
36           ``pclk``     the APB register block
===========  ===========  ================================================

The scan flops are inserted and stitched by the layout flow, so the RTL ties
every ``scan_out`` to 0 and the chains exist only in the layout netlist.
Chain 0 of every tile inverts the data it shifts, so a pattern leaves it
complemented. The project's scan shift check has shifted a random pattern
through all 37 chains of the placed netlists of tile run 03 and fabric
run 03.

5. Local ports
==============

Cluster r connects to the ``loc<r>_*`` pins on the outline edge listed in the
following table. Each port has 282 pins. The loops are counted in ``clk``
cycles for a cluster whose turnaround equals a router's.

======  ======  =================  ============  ============
Router  Site    Outline edge       Ingress loop  Egress loop
======  ======  =================  ============  ============
0       (0,0)   south              8             9
1       (1,0)   south              8             9
2       (2,0)   south              8             9
3       (1,2)   north              8             9
4       (0,1)   west               10            11
5       (1,1)   north, over (1,2)  10            11
6       (2,1)   east               10            11
7       (0,2)   north              8             9
======  ======  =================  ============  ============

A local output gives each packet VC 2 or the packet's class VC, and VC 1
carries only packets that crossed the dateline, so the clusters at x = 1 and
2 never receive on VC 1. With a router's turnaround, under loop-back traffic,
a cluster takes one flit per cycle with 5 entries per VC at an egress loop of
9 and with 6 at 11. With 4 entries it takes 0.667 and 0.545 flit per cycle
(Chartreuse-NOC specification, section 4.3). Fed by every other cluster, a
cluster at x = 1 or 2 (routers 1, 2, 5 and 6) needs 7 entries per VC at an
egress loop of 9 and 9 at 11 for the 0.93 flit per cycle of a deep buffer.

The pins of router 5 sit on the north edge above site (1,2), three quarters
of the way along that tile, and those of router 3 one quarter of the way.

The pins have 300 ps input and output delay against the fabric's clock at the
local-port registers. The constraints drive each input as a BUFx2_ASAP7_75t_R
would and load each output with 10 fF. A cluster with a longer turnaround
than a router's adds the difference to both loops and needs a deeper buffer
to keep full rate. At an egress loop of 11, under loop-back traffic, 5
entries per VC give 0.825 flit per cycle and 6 give 1.000.
The partner obligations of a cluster are given in the Chartreuse-NOC
interface, section 4.4, and in short are:

* hold ``loc<r>_in_ready`` low for at least 4 cycles while its port logic is
  in reset,
* treat ``loc<r>_out_ready`` low as a reset of the fabric side,
* start each VC with a head after the fabric's ready rises,
* at its own ready rise, start with an empty buffer and advertise its whole
  depth, the same after every reset and at most 15 entries per VC,
* accept flits that arrive after its ready rise and before its first credit,
* accept packets that end in a tail with ``error`` set.

6. APB
======

The APB pins sit in the notch strip nearest the management processor. The
port is APB3 with 32-bit data and a 12-bit byte address, timed at 4.5 ns input
and output delay in the 10 ns ``pclk`` period. Accesses and the register map
are given in the Chartreuse-NOC interface, section 5.

7. Straps
=========

The fabric has no strap pins. Each tile's straps are tied inside the top from
the site package, which the site script of the floorplan generates. The values
tied to each copy are listed in the following table, with the ring codes 0 X+,
1 X-, 2 Y+ and 3 Y-.

========  ==========  ==========  ===========  ===========  ===========  ===========
Instance  ``node_x``  ``node_y``  ``ring0``    ``ring1``    ``ring2``    ``ring3``
========  ==========  ==========  ===========  ===========  ===========  ===========
u_tile0   0           0           2            3            0            1
u_tile1   1           0           2            3            0            1
u_tile2   2           0           2            3            0            1
u_tile3   3           0           0            3            1            2
u_tile4   0           1           3            2            0            1
u_tile5   1           1           3            2            0            1
u_tile6   2           1           3            2            0            1
u_tile7   3           1           1            2            3            0
========  ==========  ==========  ===========  ===========  ===========  ===========

8. Power
========

The fabric has one supply pair, ``VDD`` and ``VSS``, with no power domains or
switches. It is fed from bumps that alternate between VDD and VSS at a 50 um
pitch over the whole outline, each bump landing on the fabric's M9 mesh. The
notch has no bumps of the fabric. M8 and M9 carry power only, signals use M1
to M7, and the tiles use M1 to M6. The static drop budget is 1.7% of the
supply in the top and 0.7% in each tile at virus power, which the
Chartreuse-NOC specification, section 10.3, derives from the limit of 3% at
1.25 times virus power. The budget holds only with every bump of the
pattern connected. The tile's worst drop is 0.483% when it is fed only where
the top's M7 straps cross its M6 pins (tile run 10), and every copy stays
within 0.425% under its own share of the fabric virus. The top's drop is
1.38% on VDD and 1.42% on VSS (fabric run 28, release 1.3, sign-off run),
within its share.

9. Hand-off views
=================

``make``, whose default target is ``handoff``, builds both levels from a clean
checkout and copies the views listed in the following table into
``build/handoff/cnoc_tile/`` and ``build/handoff/cnoc_fabric/``.

==========  =====================================  =====================================
View        Tile (``cnoc_tile``)                   Fabric (``cnoc_fabric``)
==========  =====================================  =====================================
GDS         routed tile                            fabric with the eight tiles merged
LEF         abstract with real edge shapes         not built
Liberty     SS, TT and FF timing views             not built
Netlist     layout netlist with scan               layout netlist with scan, tiles as
                                                   instances
SPEF        one file per corner (SS, TT, FF)       one file per corner (SS, TT, FF), tiles
                                                   as instances
SDC         ``func`` and ``shift``                 ``func`` and ``shift``
==========  =====================================  =====================================

The kit carries one set of extraction rules, so the three SPEF files of a
level hold the same extraction, as the sign-off's own parasitics of every
corner do. The tile's timing views are written from the routed tile with its
clock tree, one corner per session, from an SDC without driving cells, so
that the clock-to-output arcs of each corner are its own. ``make handoff`` completes
on both levels from a clean checkout (fabric run 08). No rule builds a LEF or
Liberty view of the fabric, since the fabric is the top of this repository.

Every handed-off SDC sources the helper of the sign-off installation
(``/opt/signoff/sdc.tcl``) for the clock arrival at the port registers, which
sets the budgets of the local ports and the APB pins. A copy read without that
helper stops at that line.
