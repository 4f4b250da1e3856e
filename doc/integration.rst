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
notch.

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

While ``test_mode`` is 1 both resets are held released inside the fabric, so
scan shift is never disturbed. A cluster's own reset reaches the fabric only
through its ``loc<r>_in_ready`` pin.

4. Scan
=======

The fabric has 37 scan chains, each with its own ``scan_in`` and ``scan_out``
bit. They shift at 100 MHz in mode ``shift``, and no chain crosses a clock
domain. The chains are listed in the following table. Their lengths are given
in the Chartreuse-NOC specification, section 7.4.

===========  ===========  ================================================
Chain        Clock        Content
===========  ===========  ================================================
4r + c       ``clk``      chain c (0 to 3) of tile r (0 to 7)
32 to 35     ``clk``      the top's own flops in the ``clk`` domain
36           ``pclk``     the APB register block
===========  ===========  ================================================

The scan flops are inserted and stitched by the layout flow, so the RTL ties
every ``scan_out`` to 0 and the chains exist only in the layout netlist.

5. Local ports
==============

Cluster r connects to the ``loc<r>_*`` pins on the outline edge listed in the
following table. Each edge carries 282 pins per port.

======  ======  =================  ==========================
Router  Site    Outline edge       Credit loop (cycles)
======  ======  =================  ==========================
0       (0,0)   south              8
1       (1,0)   south              8
2       (2,0)   south              8
3       (1,2)   north              8
4       (0,1)   west               10
5       (1,1)   north, over (1,2)  10
6       (2,1)   east               10
7       (0,2)   north              8
======  ======  =================  ==========================

The pins have 300 ps input and output delay against the fabric's clock at the
local-port registers. The constraints drive each input as a BUFx2_ASAP7_75t_R
would and load each output with 10 fF. The loops
assume a cluster whose turnaround from flit to credit equals a router's.
A cluster with a longer turnaround needs a deeper buffer to keep full rate.
The partner obligations of a cluster are given in the Chartreuse-NOC
interface, section 4.4, and in short are:

* hold ``loc<r>_in_ready`` low for at least 4 cycles while its port logic is
  in reset,
* treat ``loc<r>_out_ready`` low as a reset of the fabric side,
* start each VC with a head after the fabric's ready rises,
* advertise at most 15 entries per VC,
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
Chartreuse-NOC specification, section 10.2, derives from the limit of 3% at
1.25 times virus power. The budget holds only with every bump of the
pattern connected.

9. Hand-off views
=================

The Makefile's default target, ``handoff``, is the one that builds the views
listed in the following table from a clean checkout, into
``build/cnoc_tile/`` and ``build/cnoc_fabric/``. Its rule and the flow stages
that write these views are not in place yet, and no view has been built.

==========  ==============================  ==============================================
View        Tile (``cnoc_tile``)            Fabric (``cnoc_fabric``)
==========  ==============================  ==============================================
GDS         routed tile                     fabric with the eight tiles merged
LEF         abstract with the pin frame     abstract with the outline, notch and pins
Liberty     SS, TT and FF timing views      SS, TT and FF timing views
Netlist     layout netlist with scan        layout netlist with scan, tiles as instances
SPEF        per corner                      per corner, tiles as instances
SDC         ``func`` and ``shift``          ``func`` and ``shift``
==========  ==============================  ==============================================

The timing views of each level are written from an SDC without driving cells
on the clock, one corner per session, so that the clock-to-output arcs of each
corner are its own.
