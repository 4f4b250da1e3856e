Fabric run 20: bank kept in the strip, clock gates sized after the tree
=======================================================================

Fabric run 18 was signed off, and two of the project's own checks failed on
its final layout: 2 of the 3,356 bank and APB cells stood outside the strip,
and 23 of the top's 9,591 clock-tree pins were over the tree's 60 ps target.
Fabric run 19 (a trial) found their causes; this run is ``make signoff``
from a clean clone of commit ``a1296d0``, with ``../shared`` beside it, at 8
threads. Its tile is tile run 14.

Fixes
-----

* After each legalization of the tree, route and ECO stages, a bank cell
  whose centre lies outside the strip is set down at the nearest point
  inside it, with 2 um to spare, and legalized again with every other cell
  locked (``flow/fabric/strip.tcl``). At the tree stage it put the two
  registers of fabric run 18 back inside; no later stage moved a bank cell
  out.
* After the tree, each clock gate whose worst load reads over 44 ps on the
  placement estimate takes the first stronger single-width gate that meets
  that aim. The counter member's ICGx2 became an ICGx3 (46.4 to 33.9 ps on
  the estimate), and local 1's output-port gate an ICGx4 to ICGx5 (53.6 to
  46.0 ps). Eight gates, local 1's among them, stay over the aim as ICGx5,
  and the tree stage lists them.

Flow
----

The fabric flow took 2,406 s from synthesis to GDS. The tree stage met
timing (+26.7 ps setup at SS, +8.8 ps hold at FF), and detailed routing took
661 s to +12.4 ps setup and +4.6 ps hold with no violation. The ECO closed in
its third pass:

=====  ======  =================  ==========  ==========  =================  ======
Pass   Time    Router violations  Setup (ps)  Hold (ps)   Pins over 300 ps   Closed
=====  ======  =================  ==========  ==========  =================  ======
1      1,056   0                  -9.4        +4.6        9                  no
2      60      0                  +16.3       +4.6        2                  no
3      253     0                  +48.7       +4.6        0                  yes
=====  ======  =================  ==========  ==========  =================  ======

On the final layout the floorplan check finds every one of the 3,356 bank
and APB cells in the strip, and the SLVT share of the top's cells is 4.1%.
The clock-tree slew check finds 21 of 9,591 pins over 60 ps at SS in both
modes (23 in fabric run 18), worst 67.9 ps at ``clkbuf_leaf_2__13950_/A``,
all on the gated nets of local 4's and local 6's egress gates; FF passes.

Whole run
---------

The tile's whole run is tile run 14 (``SIGNOFF PASS cnoc_tile: 27
passed``). The top's whole run gave the following lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 91 s
    PASS  rtl          6 of 6 items passed, 139 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        14 of 14 items passed, 187 s
    PASS  crossings    7 of 7 items passed, 212 s
    PASS  coverage     3 of 3 items passed, 254 s
    PASS  placement    4 of 4 items passed, 456 s
    PASS  gatesim      20 of 20 items passed, 499 s
    PASS  mutants      2 of 2 items passed, 1061 s
    PASS  grid         7 of 7 items passed, 1117 s
    PASS  macros       7 of 7 items passed, 1354 s
    PASS  parasitics   3 of 3 items passed, 1436 s
    PASS  electrical   13 of 13 items passed, 1436 s
    PASS  slack        42 of 42 items passed, 1440 s
    PASS  corners      11 of 11 items passed, 1442 s
    PASS  power        4 of 4 items passed, 1602 s
    PASS  lvs          7 of 7 items passed, 1951 s
    PASS  exceptions   3 of 3 items passed, 2766 s
    PASS  clocks       16 of 16 items passed, 2766 s
    PASS  constrained  19 of 19 items passed, 2767 s
    PASS  sdc          21 of 21 items passed, 2780 s
    PASS  ir           2 of 2 items passed, 3425 s
    PASS  routing      6 of 6 items passed, 3639 s
    PASS  drc          3 of 3 items passed, 4313 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       30 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cnoc_fabric: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels are signed off in one ``make signoff`` from a clean clone, with
the lock compared at both. The figures against fabric run 18 are listed in
the following table.

=================================  ===============  ===============
Figure                             Fabric run 18    Fabric run 20
=================================  ===============  ===============
Setup slack, func SS (ps)          +23.8            +46.9
Hold slack, FF (ps)                +3.0             +3.1
Worst slew at SS (ps)              298.2            302.5
VDD drop (%)                       1.59 (11.1 mV)   1.55 (10.9 mV)
VSS rise (%)                       1.46 (10.2 mV)   1.48 (10.3 mV)
Skew at port registers, SS (ps)    26.7             25.3
Top's placed instances             46,175           46,148
Power at the virus, TT (mW)        244.8            245.4
Bank and APB cells outside strip   2 of 3,356       0 of 3,356
Tree pins over 60 ps, SS           23 (70.2 ps)     21 (67.9 ps)
=================================  ===============  ===============

The project's own checks of the ``signoff`` target gave the following
results. Scan shift through all 37 chains of the top and 4 of the tile, the
four-state reset checks on RTL and netlists of both levels, the Vt shares
(4.1% SLVT on the top's final layout, 8.1% on the tile's), the floorplan
checks of both levels on their placed and final layouts, the tile's clock
slew (49.8 ps) and flat timing passed. Flat timing read +26.2 ps setup at
func SS and +4.6 ps hold at FF, with shift at +223.5 and +4.6 ps. The drop
of every tile copy under its own replay of the virus was 0.366 to 0.425% on
VDD and 0.334 to 0.343% on VSS, within the tile's 0.7%. The top's clock-tree
slew check failed at 21 of 9,591 pins at SS in both modes (worst 67.9 ps),
and it stays listed in ``signoff/pending``; so the ``signoff`` target ended
with an error, after both whole runs had passed.
