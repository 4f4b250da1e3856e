Fabric run 02: first placement against a stand-in tile
======================================================

Before the placed tile existed, the floorplan and placement stages ran on
the black-box netlist of the top (22,729 cells, 7,272 registers, area
3,530 um2, clock estimate met by 1 ps) with a stand-in tile abstract kept
out of the checkout. The stand-in has the size of the site table
(105 x 105 um), the tile's pin frame with pins on every track step as the
tile pin script places them, M6 supply straps at a 5.4 um pitch, and
obstructions on M1 to M6. It has no timing view, so no path into or out of a
tile is timed, and the nets that tiles drive get no slew repair. Every figure
below is therefore an estimate for the top's own logic. Congestion was read
from a trial global route (``global_route -allow_congestion`` with one
congestion iteration, layers M2 to M7), which is not part of the flow.

Cause
-----

The first placement fenced the counter bank, the counter control and the
APB block into the strip along the notch edges, as the floorplan intends.
Placement timing at SS then failed by 0.75 ns, and the trial route overflowed
on nearly a third of the die:

::

    setup_wns_ps     -746.2
    setup_tns_ps     -298048.1
    [INFO GRT-9011] Tightest area (242.8, 177.8) (245.1, 180.1) um: 1071% of what
    detailed routing can fill; 29.1% of the die is above 100%.

The worst paths ran through the counters' own carry chains and the snapshot
multiplexer. Flat synthesis leaves only the registers with names, so the
fence held the 2,304 counter flops while their incrementers and the
multiplexer spread out of the strip, with wires of 100 um and more inside one
counter. The cells that the fence pushed out also crowded the local-port
route of router 6 and the link 2-3 route, which must pass through the strip,
and GRT then routed over tiles.

Trials
------

Three further guides were tried: a slot of its own for each counter (24 down
each leg of the strip), fences for the link stations in the channel segments
of their routes, and a fence for the APB block and counter control alone.
The results are listed in the following table. All rows share one
floorplan; only the last has the scan port delays described under Fix.

===============================================  ========  =========  ==========  ============
Placement guide                                  WNS (ps)  TNS (ps)   Overflow    Die > 100%
===============================================  ========  =========  ==========  ============
Strip fence with counter slots                   -767.0    -389,408   717,071     34.4%
Strip fence, slots and station fences            -1,022.1  -636,112   933,293     38.1%
Strip fence without slots                        -746.2    -298,048   481,175     29.1%
APB and control fence with station fences        -240.4    -21,959    114,604     10.2%
APB and control fence alone                      -440.6    -12,098    104,207     7.5%
No fence                                         -149.7    -1,355     88,439      7.1%
No fence, final constraints                      -26.5     -352       81,934      5.7%
===============================================  ========  =========  ==========  ============

Fix
---

The placement stage now uses no fence. Left to itself the placer puts the
bank along the strip and the channels next to it, the stations in the
channels between their tiles, and the local-port units at their pins. The
strip then holds 900 um2 of cells on 3,409 um2 of rows (26.4%), and the rest
of the bank lies in the channels beside the notch:

::

    region       rows_um2  cells_um2    cells util_pct
    strip          3408.9      900.1     5527     26.4
    channel       11792.1     1813.0    10915     15.4
    margin         8036.6     1723.0    10705     21.4
    total         23237.7     4436.1    27147     19.1

The same run exposed two constraint faults. The functional scan ports had
the 300 ps local-port budget, and the end of chain 32, stitched by location,
lay far from its pin (-180.8 ps). They now have a token 50 ps outside.
Chain 36 once ended on ``u_apb_regs.u_ack_sync.stage1``, which the chain
check of the placement stage rejected. The stage now trades that flop with
the one before it, and the check runs again.

Remaining at this point
-----------------------

* The worst path is a counter increment, ``g_counter[47].value[1]`` to
  ``value[47]``, at -26.5 ps before timing repair.
* 614 nets driven by the stand-in tiles break the slew limit, because the
  stand-in has no drivers for repair to size. The longest are the stretched
  links into their stations.
* The trial route still overflows on 5.7% of the die, worst over the channel
  between rows 1 and 2 and at the stretched links. The track budget of the
  specification (section 9.5) already shows that channel over its budget.
* The strip holds only part of the bank, so the floorplan's placement of
  the bank in the strip is not met.
