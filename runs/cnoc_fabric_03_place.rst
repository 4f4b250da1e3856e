Fabric run 03: placement with the placed tile's views
=====================================================

The top was synthesized against the tile's SS timing view, floorplanned and
placed with ``make fabric-place``, using the abstract of the placed tile
(102.6 x 102.6 um). The site table was regenerated for that size first,
which left the straps package unchanged and gave the following outline:

::

    die                      347.868 x 347.760 um
    notch                    240.246 240.300 347.868 347.760 um
    channels                 11.988 x 11.880 um

Synthesis gave 22,420 cells with the eight tiles, 7,272 of them registers
(22 s). Floorplan took 3 s and placement 28 s on four threads. Every tile has
the same 17 M7 crossings of its M6 pins (VDD on its centre line and every
12.732 um, VSS half a pitch between), as the grid check prints.

Cause
-----

The first placement with the real views met the direct links between tiles
and failed by 296 ps, in the counters only, and its trial global route showed
no overflow. That route was not legal: the tile abstract, written from the
unrouted tile, obstructs M3 to M6 only along its supply straps, so the top's
wires ran across the tiles on the layers that the tile's own routing will
take.

Fix
---

The floorplan now puts obstructions on M1 to M6 over each tile, 0.3 um inside
its outline so that the pins stay reachable, after the power grid is built.
The tile abstract itself should still block those layers. With the
obstructions, placement and the trial route (as in run 02) gave:

::

    setup_wns_ps     -449.3
    setup_tns_ps     -68434.2
    hold_worst_ps    6.5
    [INFO GRT-9011] Tightest area (140.2, 215.5) (142.5, 217.7) um: 395% of what
    detailed routing can fill; 6.7% of the die is above 100%.

The figures before and after the keep-outs are listed in the following
table.

====================  ========  =========  =========  ========  ============
Placement             WNS (ps)  TNS (ps)   Hold (ps)  Overflow  Die > 100%
====================  ========  =========  =========  ========  ============
Without keep-outs     -296.0    -9,605     +6.4       0         0 (illegal)
With keep-outs        -449.3    -68,434    +6.5       50,091    6.7%
====================  ========  =========  =========  ========  ============

Counter bank fence
------------------

With the keep-outs, the bank spread over the strip and both channels beside
the tile at site (1,1), and its nets between those channels crossed that
tile. The placement stage now fences the bank into the strip and the channel
between columns 1 and 2. Because flat synthesis names only the registers,
the fence takes the 2,568 registers and gates of the bank, counter control
and APB block, and the 7,907 cells whose outputs reach nothing but them
(their fan-in cones, less every cell that also drives other logic). Unlike
the register-only fence of run 02, this keeps each counter's logic beside
its flops.

The figures of the three placements are listed in the following table.

======================================  ========  =========  =========  ========  ============
Placement                               WNS (ps)  TNS (ps)   Hold (ps)  Overflow  Die > 100%
======================================  ========  =========  =========  ========  ============
Without keep-outs                       -296.0    -9,605     +6.4       0         0 (illegal)
With keep-outs                          -449.3    -68,434    +6.5       50,091    6.7%
Keep-outs and bank fence (current)      -263.7    -17,792    +5.2       29,547    6.5%
======================================  ========  =========  =========  ========  ============

::

    [INFO GRT-9011] Tightest area (336.3, 198.4) (338.6, 200.6) um: 307% of what
    detailed routing can fill; 6.5% of the die is above 100%.
    region       rows_um2  cells_um2    cells util_pct
    strip          3338.9     1054.9     6441     31.6
    channel       11560.0     2199.8    15488     19.0
    margin         7880.1     1873.9    12663     23.8

The strip holds 31.6% of its rows, and the rest of the bank lies in the
channel between columns 1 and 2. The tightest spot is now the 8 um east
margin beside site (2,1), which carries link 6-7 and the local route of
router 6, as the track budget of the specification (section 9.5) predicts.

Failing paths
-------------

Of 391 failing endpoints at SS, the groups below cover nearly all of the
negative slack (placement estimate, ideal clocks, no timing repair yet).

================================================  =========  =========  ==========
Start to end                                      Endpoints  Worst      TNS (ps)
================================================  =========  =========  ==========
snapshot index to snapshot register               44         -263.7     -5,232
station to tile input (stretched links)           3          -159.2     -209
counter value to counter value (increment)        299        -151.8     -10,714
``counter_rst_n`` to counter value and clear      27         -86.7      -1,197
tile output to station (stretched links)          2          -51.9      -80
================================================  =========  =========  ==========

The snapshot multiplexer selects one of 48 counters spread along about
230 um of strip and channel in one cycle, and the single ``counter_rst_n``
register drives 2,304 synchronous resets. Both are structural, and timing
repair alone is unlikely to close them.

Not run or not met
------------------

Clock tree, timing repair and detailed routing are later stages and were not
run. The trial route is a single global route with one congestion iteration,
not the flow's. Hold is with ideal clocks. Seventeen nets still break the
slew limit after repair, the worst by 84 ps. The strip alone does not hold
the counter bank.
