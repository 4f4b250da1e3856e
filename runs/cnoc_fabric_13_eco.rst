Fabric run 13: ECO on the routed database of the release run
============================================================

Fabric run 12 missed setup at sign-off by 7.2 ps at 12 of local 3's input
registers, where the flow had read +8.7 ps. The ECO stage (``eco.tcl``) runs
on the routed database: it reads the routed parasitics, repairs setup by
sizing alone to a margin, adds hold buffers in front of registers fed from
input ports, and routes the changed nets again. Its margin was 10 ps. The
stage was run again on the routed database of run 12 with a margin of 30 ps,
followed by the final stage.

The repair resized 23 cells, and detailed routing of the changed nets left
no violation. The results are listed in the following table.

================================  ===============  ===============
Figure                            Fabric run 12    Fabric run 13
================================  ===============  ===============
Sign-off setup, func SS (ps)      -7.2             +0.5
Sign-off hold, FF (ps)            +4.4             +4.4
Flat setup, func SS (ps)          -9.7             -1.2 (TNS -3.7)
Flat hold, FF (ps)                +10.1            +10.1
Worst clock-tree pin slew (ps)    64.4             64.2
Router violations                 0                0
================================  ===============  ===============

Flat timing, which times the tiles from their netlists and parasitics
instead of their Liberty views, still misses by 1.2 ps at local 4's input
registers (``loc4_in_data[44]``). Each of these paths runs from the port
through a chain of about nine buffers that the tree stage's hold repair put
there, because the local-port registers see the clock up to 71 ps before
the mean arrival against which the port budgets count. Balancing that
arrival in the tree, or a flat-timing repair in the ECO, is the next step,
and the miss is listed in ``signoff/pending``.

``signoff run signoff/cnoc_fabric.toml -j 10`` on this layout ran every
check in 3,620 s and gave::

    PASS  slack        42 of 42 items passed, 820 s
    PASS  lvs          7 of 7 items passed, 1105 s
    PASS  routing      6 of 6 items passed, 2472 s
    PASS  drc          3 of 3 items passed, 3620 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail cnoc_tile: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       31 of 32 items passed, 0 s
            fail power_mw: 46.808, recorded as 247.34 (within 4.95)
    SIGNOFF FAIL cnoc_fabric (not signed off): 27 passed; failed: ir, levels, record

The layout was built in a folder whose tile files were copied from the
release run, while the tile's own sign-off output in that folder came from
tile run 10. The tile's GDS is the same layout but not the same file, so the
levels check found no tile run that had judged it, and the power check gave
the tiles no power (46.8 mW in all against 247.3 mW). The ir check of this
run (1.33% VDD, 1.48% VSS) therefore leaves out the tiles' current and is not
a result, and the top's drop stands at the figures of fabric run 12. The
checks that do not depend on the tiles' power passed, among them slack,
routing, DRC and LVS.
