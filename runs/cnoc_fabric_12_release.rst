Fabric run 12: release sign-off from a clean checkout
=====================================================

``make signoff`` ran once from a clean clone of commit ``887d6f4`` at 8
threads, in 83 minutes. It rebuilt the tile (tile run 11, the same layout as
tile run 10, byte for byte) and the top with the true abstract (obstructions
0.072 um beyond the pins), the grid of fabric run 11 and bumps fed along the
whole pad, ran ``signoff run --record`` on both levels and then the project's
own checks. Global routing of the top ended with 9 edges over capacity, 7 of
them gcells with capacity 0 at the east edge of router 5 and the west edge of
router 6, where a wire must reach a pin. Detailed routing left no violation.
The flow read +8.7 ps of setup at SS and +10.1 ps of hold at FF.

The tile gave ``SIGNOFF PASS cnoc_tile: 27 passed``. The top gave::

    OPEN  ir           0 of 2 items passed, 1980 s
    FAIL  routing      6 of 7 items passed, 2241 s
            fail pending/*: nothing fails under the pending row cnoc_fabric:routing: remove the row
    FAIL  drc          3 of 4 items passed, 2527 s
            fail pending/*: nothing fails under the pending row cnoc_fabric:drc: remove the row
    FAIL  slack        41 of 42 items passed, 882 s
            fail setup/func/SS: -0.007247 ns (at least 0), loc3_in_data[120] to g_local[3].u_local_port.in_data_q[120]$_DFF_P_/D; 12 of 22123 endpoints miss, by 0.02767 ns in all
    SIGNOFF FAIL cnoc_fabric (not signed off): 25 passed; failed: routing, drc, slack; open: ir

Routing and DRC are clean: the 622 rule faults against the abstract and the
10 V4 markers of fabric run 08 are gone, and the two checks fail only
because their pending rows had nothing left under them. The rows were
removed after this run. The figures against fabric run 08 are listed in the
following table.

================================  ===============  ===============
Figure                            Fabric run 08    Fabric run 12
================================  ===============  ===============
Setup slack, func SS (ps)         +33.0            -7.2 (12 endpoints)
Hold slack, FF (ps)               +6.8             +4.4
Flat setup, func SS (ps)          +24.7            -9.7
Routing faults against the LEF    622              0
V4 markers (282 of 1,406 windows) 10               0
VDD drop (%)                      6.29             1.79 (12.5 mV)
VSS rise (%)                      6.12             1.99 (13.9 mV)
Power at the virus (mW)           247.5            247.3
Line and branch coverage (%)      99.66, 98.58     99.67, 98.69
Mutants, all and control          26/30, 20/20     26/30, 19/20
Top's placed instances            n/a              47,289
================================  ===============  ===============

The setup miss lies at local 3's input registers. Each path runs from the
port through nine buffers that the tree stage's hold repair put there, and
the flow's extraction read it 16 ps better than sign-off's. The ECO on the
routed database repairs to a margin of 10 ps, which the difference ate. The
ECO with a 30 ps margin closes it (fabric run 13).

The worst VDD point lies in the south margin under local 0, about 40 um from
the nearest VDD bump. On VSS every tile reads 13 to 14 mV at its instance
node, while the top's own cells stay within 11.4 mV. That part of the drop
lies in the M7, M8 and M9 mesh under the tiles' current, and the M8 and M9
straps are already the widest that the kit allows. The IR maps are in
``doc/images/ir/``.

Own checks of the run: scan shift through all 37 chains of the top and 4 of
the tile, the four-state reset check on RTL and netlists of both levels, the
floorplan and Vt targets on the final layouts (the counter bank now lies
wholly in the strip), the tile's clock slew and the drop of every tile copy
(0.366 to 0.425% VDD, 0.334 to 0.343% VSS) passed. Flat timing failed at func
SS (-9.7 ps, the same paths), and the top's clock slew failed at 8 of 9,751
tree pins (64.4 ps at ``clkbuf_leaf_0__13993_/A`` against the 60 ps target).
DRC ran on 282 of the 1,406 windows, and 259,810 markers in 18 rules that
stock blocks break too were not judged.
