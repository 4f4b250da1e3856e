Tile run 14: sign-off in the clean clone of fabric run 20
=========================================================

``make signoff`` ran in a clean clone of commit ``a1296d0`` at 8 threads,
with ``../shared`` beside it. The tile flow rebuilt the tile of tile runs 10
to 13, and the tile's whole run gave the following lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  bench        14 of 14 items passed, 87 s
    PASS  crossings    2 of 2 items passed, 143 s
    PASS  coverage     3 of 3 items passed, 160 s
    PASS  equiv        5 of 5 items passed, 177 s
    PASS  rtl          5 of 5 items passed, 276 s
    PASS  parasitics   3 of 3 items passed, 301 s
    PASS  electrical   13 of 13 items passed, 302 s
    PASS  slack        30 of 30 items passed, 309 s
    PASS  corners      11 of 11 items passed, 310 s
    PASS  lvs          7 of 7 items passed, 355 s
    PASS  routing      6 of 6 items passed, 518 s
    PASS  gatesim      22 of 22 items passed, 543 s
    PASS  mutants      2 of 2 items passed, 694 s
    PASS  drc          3 of 3 items passed, 709 s
    PASS  power        3 of 3 items passed, 772 s
    PASS  ir           2 of 2 items passed, 956 s
    PASS  exceptions   3 of 3 items passed, 1565 s
    PASS  clocks       10 of 10 items passed, 1566 s
    PASS  constrained  19 of 19 items passed, 1567 s
    PASS  sdc          20 of 20 items passed, 1568 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cnoc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures are those of tile runs 12 and 13: setup +32.0 ps at func SS,
hold +7.1 ps at FF, 25.07 mW under the router workload, a drop of 0.483% on
VDD (3.38 mV) and 0.412% on VSS (2.88 mV) against 0.7%, clock skew 11.7 ps
and skew at port registers 6.2 ps. Unlike tile run 13, the lock check ran
within the whole run and passed. The record check wrote its 19 figures to
``runs/signoff.csv`` without comparing them.
