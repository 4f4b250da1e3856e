Tile run 17: sign-off in the clean clone of fabric run 28
=========================================================

``make signoff`` ran in a clean clone of commit ``e94fb99`` at 8 threads,
with ``../shared`` beside it. The tile's RTL and flow have not changed since
tile run 14, and the flow rebuilt the same final DEF as tile runs 15 and 16,
byte for byte (sha256 ``ed8f4438...`` in the run's inputs). The tile's whole
run gave the following lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 45 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  structure    6 of 6 items passed, 68 s
    PASS  grid         7 of 7 items passed, 110 s
    PASS  bench        14 of 14 items passed, 110 s
    PASS  coverage     3 of 3 items passed, 143 s
    PASS  crossings    2 of 2 items passed, 174 s
    PASS  equiv        5 of 5 items passed, 233 s
    PASS  parasitics   3 of 3 items passed, 296 s
    PASS  electrical   13 of 13 items passed, 298 s
    PASS  rtl          5 of 5 items passed, 303 s
    PASS  corners      11 of 11 items passed, 306 s
    PASS  slack        30 of 30 items passed, 309 s
    PASS  lvs          7 of 7 items passed, 390 s
    PASS  routing      6 of 6 items passed, 628 s
    PASS  gatesim      22 of 22 items passed, 659 s
    PASS  mutants      2 of 2 items passed, 720 s
    PASS  drc          3 of 3 items passed, 747 s
    PASS  power        3 of 3 items passed, 759 s
    PASS  ir           2 of 2 items passed, 971 s
    PASS  exceptions   3 of 3 items passed, 1745 s
    PASS  clocks       10 of 10 items passed, 1746 s
    PASS  constrained  19 of 19 items passed, 1746 s
    PASS  sdc          20 of 20 items passed, 1748 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cnoc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures equal those of tile runs 14 to 16: setup +32.0 ps at func SS,
hold +7.1 ps at FF, 27,313 synthesized cells, 7,418.6 um2 of cells and
25.07 mW under the router workload. The record check wrote its 19 figures
to ``runs/signoff.csv`` without comparing them.
