Fabric run 17: new top grid and hold plan, whole sign-off
========================================================

``make signoff`` ran in a clean clone of commit ``6514eb1`` at 8 threads.
After the one-pass ECO of that commit had left -49.0 ps (a BUFx2 on 46 fF
on a wire laid again round its cells), the clone was moved to commit
``f35472e``, which runs the ECO in two passes and changes nothing else, and
``make signoff`` was started again. The stages up to detailed routing kept
their stamps and were not run again. The tile gave tile run 12, the same
layout as tile run 10, with the new feed points of the VSS straps beside its
centre line.

The grid is that of fabric run 16 (run record 14). The tree stage put 1,317
hold buffers in front of the registers fed from input ports, global routing
had no overflow, detailed routing left no violation at +1.8 ps, and the two
ECO passes ended at -6.7 ps at one endpoint with no violation. The top has
46,116 placed instances besides fill and taps (47,289 in fabric run 12) and
6,913 hold buffers (9,511).

The tile gave ``SIGNOFF PASS cnoc_tile: 27 passed`` with setup +32.0 ps,
hold +7.1 ps and a drop of 0.483% on VDD and 0.411% on VSS. The top's
whole run gave the following lines::

    FAIL  electrical   7 of 13 items passed, 786 s
            fail slew/func/SS: 5 pins over; worst rebuffer3039/A 0.3658 ns (at most 0.32), rebuffer5081/A 0.3517 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed, 789 s
            fail setup/func/SS: -0.021875 ns (at least 0), g_link_router[2].g_link_port[2].g_station.u_station.down_data[71]$_DFF_P_/QN to u_tile3/ring2_in_data[71]; 1 of 22123 endpoints miss, by 0.02187 ns in all
    PASS  power        4 of 4 items passed, 934 s
    PASS  lvs          7 of 7 items passed, 1260 s
    FAIL  ir           2 of 3 items passed, 1953 s
            fail pending/*: nothing fails under the pending row cnoc_fabric:ir: remove the row

The drop meets the top's share on both rails for the first time: 11.2 mV
(1.60%) on VDD at a cell of local 5's unit in the north margin, and 10.3 mV
(1.47%) on VSS at a clock buffer in the strip. The ir check failed only
because its pending row had nothing left under it, and the row was removed
after the run. The figures against fabric run 12 are listed in the following
table.

================================  ===============  ===============
Figure                            Fabric run 12    Fabric run 17
================================  ===============  ===============
VDD drop (%)                      1.79 (12.5 mV)   1.60 (11.2 mV)
VSS rise (%)                      1.99 (13.9 mV)   1.47 (10.3 mV)
Worst tile node, VDD / VSS (mV)   8.8 / 13.9       7.4 / 8.8
Setup slack, func SS (ps)         -7.2             -21.9 (1 endpoint)
Hold slack, FF (ps)               +4.4             +2.2
Slew over 320 ps at SS (pins)     0                5
Top's placed instances            47,289           46,116
Top's power at the virus (mW)     46.8             44.2
================================  ===============  ===============

The setup miss and the slews are new. The miss lies on one bit from the
link station of router 2's port 2 to tile 3, where the flow's extraction
read -6.7 ps. Both are listed in ``signoff/pending``; a further ECO pass on
this routed database is the next step.

Not run or not finished when this record was written: the top's DRC check,
and the project's own checks that ``make signoff`` runs after it (flat
timing, the drop of each tile copy, clock-tree slew, scan shift, the
four-state checks, and the floorplan and Vt targets). Their figures in the
README and in ``signoff/pending`` still come from fabric runs 12 and 13.
