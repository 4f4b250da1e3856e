Tile run 15: sign-off in the clean clone of fabric run 23
=========================================================

``make signoff`` ran in a clean clone of commit ``9e2bc51`` at 8 threads,
with ``../shared`` beside it. The tile flow rebuilt the tile of tile runs 10
to 14 (the same final DEF as tile run 14, byte for byte), and the tile's
whole run gave the following lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    6 of 6 items passed, 50 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  grid         7 of 7 items passed, 69 s
    PASS  bench        14 of 14 items passed, 84 s
    PASS  crossings    2 of 2 items passed, 128 s
    PASS  equiv        5 of 5 items passed, 137 s
    PASS  coverage     3 of 3 items passed, 147 s
    PASS  parasitics   3 of 3 items passed, 251 s
    PASS  electrical   13 of 13 items passed, 251 s
    PASS  corners      11 of 11 items passed, 255 s
    PASS  slack        30 of 30 items passed, 256 s
    PASS  lvs          7 of 7 items passed, 282 s
    PASS  rtl          5 of 5 items passed, 314 s
    PASS  routing      6 of 6 items passed, 390 s
    PASS  gatesim      22 of 22 items passed, 403 s
    PASS  drc          3 of 3 items passed, 531 s
    PASS  mutants      2 of 2 items passed, 553 s
    PASS  power        3 of 3 items passed, 598 s
    PASS  ir           2 of 2 items passed, 810 s
    PASS  exceptions   3 of 3 items passed, 1678 s
    PASS  constrained  19 of 19 items passed, 1679 s
    PASS  clocks       10 of 10 items passed, 1679 s
    PASS  sdc          20 of 20 items passed, 1681 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cnoc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures are those of tile run 14: setup +32.0 ps at func SS, hold
+7.1 ps at FF and 25.07 mW under the router workload. The record check
wrote its 19 figures to ``runs/signoff.csv`` without comparing them.
