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
    PASS  routing      6 of 6 items passed, 2177 s
    PASS  drc          3 of 3 items passed, 2520 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL cnoc_fabric (not signed off): 26 passed; failed: ir, slack, electrical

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
read -6.7 ps. Both are listed in ``signoff/pending``. A third ECO pass on this
routed database, outside the run, read +12.4 ps in the flow with no router
violation, but left three pins over the slew limit (worst 419.9 ps at
``rebuffer868/A``), so the slews need a repair of their own. Routing, DRC
(282 of 1,406 windows) and LVS pass, and the levels check found the tile
run that judged the tiles' GDS, so the tiles' power is in the ir check.

The project's own checks that ``make signoff`` runs after the sign-off gave
the following results. Scan shift through all 37 chains of the top and 4 of
the tile, the four-state reset checks on RTL and netlists of both levels,
the Vt shares (1.5% SLVT on the top's final layout, 8.1% on the tile's), the
tile's clock slew and the drop of every tile copy (0.366 to 0.425% on VDD,
0.334 to 0.343% on VSS) passed. Flat timing passed FF and the shift mode and
missed func SS by 6.8 ps at the same link path, where the local input paths
that missed in fabric runs 12 and 13 now pass. The top's clock-tree slew
failed at 25 of 9,591 pins (worst 70.1 ps, against 8 pins and 64.4 ps in
fabric run 12), and the floorplan check on the final layout found 2 of the
3,356 counter-bank and APB cells outside the strip. The misses are listed in
``signoff/pending``.
