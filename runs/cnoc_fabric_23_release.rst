Fabric run 23: hold buffers of local 6's inputs in the east margin
=================================================================

The CI's whole run took 2,525 to 2,629 s against an aim of about 30
minutes, and the fabric flow set that time: in fabric run 20 the stages
from the tree to GDS took 2,164 s, of which the first ECO pass took 1,056 s
for 86 changed cells. This run found the cause and mended it. It was first
run as ``make fabric-final`` from fabric run 20's placement in a copy of
that build, at 8 threads, and then as ``make signoff`` in a clean clone of
commit ``9e2bc51``, with ``../shared`` beside it, at 8 threads, which built
the same final layout byte for byte. Release 1.1 is that commit.

Cause
-----

Rerun from fabric run 20's routed database with a violation report after
each of the router's iterations, the first ECO pass left its last 8 to 30
violations, iteration after iteration, at x = 354 to 356 um and y = 225 to
232 um: the corner of local 6's fence nearest its ports, just above router
6's north-east corner. Detailed routing had left its last violations in
the same place in fabric runs 15, 16 and 19.

On fabric run 20's routed layout the box from (345, 220) to (362, 240) um
held 413 hold buffers, 396 of them on the paths from local 6's input ports
to its input registers, and the box from (350, 222) to (362, 236) um was
53% covered with cells (688 of them). The east margin beside router 6,
from (356, 190) to (379.7, 224.5) um, was 2% covered. Every local input is
timed for hold from the mean clock arrival with no delay outside the top,
so the tree stage puts a chain of up to five BUFx2 in front of most input
registers. A buffer put in front of a register joins the register's fence:
local 6's exclusive fence held 854 hold buffers after the tree stage, and
its legalization packed them into the fence's corner nearest the ports.

Fix
---

After the tree stage's hold repair, each chain of hold buffers on a path
from one of local 6's input ports leaves the fence and is set down in a row
of the top 15 um of the east margin beside router 6, from (356.35, 210.22)
to (379.18, 225.22) um, one input's chain to a row, in the order of the
ports from the top, in three columns; the stage's legalization then puts
the buffers on sites (``flow/fabric/hold_zone.tcl``). A hold buffer that the
ECO adds stands beside the hold buffer that drives it, in that buffer's
fence or in none. The first try moved the chains without taking them out
of the fence, and the legalization put them back in its corner (up to 36 um
of displacement); that run was stopped in its first ECO pass, and the
removal from the fence was added.

Result
------

The tree stage moved 677 hold buffers of 137 of local 6's inputs and met
timing as in fabric run 20 (+26.7 ps setup at SS, +8.9 ps hold at FF).

=====================================  ===============  ===============
Figure                                 Fabric run 20    Fabric run 23
=====================================  ===============  ===============
Route stage (s)                        661              535
Setup after detailed route, SS (ps)    +12.4            +21.1
ECO passes (s)                         1,056, 60, 253   213, 52
ECO pass 1: cells changed, nets        86, 80 of 189    105, 86 of 221
Tree stage to GDS (s)                  2,164            924
Flow setup, SS (ps)                    +48.7            +46.0
Flow hold, FF (ps)                     +4.6             +4.3
=====================================  ===============  ===============

Detailed routing in the first ECO pass was down to 11 violations after 3
minutes and ended with none after 3.5. ``signoff run --only
lock,slack,electrical,clocks`` passed on the final layout, with +47.9 ps
setup and +4.0 ps hold. The route gate, the floorplan check of the final
layout, the Vt share (3.8% SLVT), equivalence with the RTL and flat timing
(+26.2 ps setup at func SS, +4.3 ps hold at FF) passed. The top's clock-tree
slew still failed: 18 of 9,591 pins over 60 ps at SS, worst 70.6 ps at
``clkbuf_leaf_2__13950_/A``.

Whole run
---------

``make signoff`` in the clean clone rebuilt both levels; the tile flow gave
the final layout of tile run 14 and the fabric flow that of the trial
above, byte for byte. Its tree stage took 41 s, its route stage 500 s and
its ECO passes 171 and 50 s, beside other runs on the machine. The tile's
whole run is tile run 15 (``SIGNOFF PASS cnoc_tile: 27 passed``). The top's
whole run gave the following lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 89 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        14 of 14 items passed, 178 s
    PASS  rtl          6 of 6 items passed, 180 s
    PASS  crossings    7 of 7 items passed, 214 s
    PASS  coverage     3 of 3 items passed, 234 s
    PASS  gatesim      20 of 20 items passed, 414 s
    PASS  placement    4 of 4 items passed, 720 s
    PASS  grid         7 of 7 items passed, 825 s
    PASS  mutants      2 of 2 items passed, 1052 s
    PASS  parasitics   3 of 3 items passed, 1456 s
    PASS  electrical   13 of 13 items passed, 1456 s
    PASS  slack        42 of 42 items passed, 1459 s
    PASS  corners      11 of 11 items passed, 1459 s
    PASS  macros       7 of 7 items passed, 1508 s
    PASS  power        4 of 4 items passed, 1588 s
    PASS  lvs          7 of 7 items passed, 1642 s
    PASS  exceptions   3 of 3 items passed, 2610 s
    PASS  clocks       16 of 16 items passed, 2611 s
    PASS  constrained  19 of 19 items passed, 2611 s
    PASS  sdc          21 of 21 items passed, 2614 s
    PASS  ir           2 of 2 items passed, 3074 s
    PASS  routing      6 of 6 items passed, 3453 s
    PASS  drc          3 of 3 items passed, 3794 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       30 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cnoc_fabric: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures against fabric run 20 (release 1.0) are listed in the following
table.

=================================  ===============  ===============
Figure                             Fabric run 20    Fabric run 23
=================================  ===============  ===============
Setup slack, func SS (ps)          +46.9            +47.9
Hold slack, FF (ps)                +3.1             +4.0
Worst slew at SS (ps)              302.5            289.0
VDD drop (%)                       1.55 (10.9 mV)   1.56 (10.9 mV)
VSS rise (%)                       1.48 (10.3 mV)   1.41 (9.9 mV)
Skew at port registers, SS (ps)    25.3             24.5
Top's placed instances             46,148           46,293
Cell area of the top (um2)         6,625            6,613
Power at the virus, TT (mW)        245.4            245.2
Tree pins over 60 ps, SS           21 (67.9 ps)     18 (70.6 ps)
=================================  ===============  ===============

The worst VDD drop is at (196.7, 341.0) um, in the north margin just above
the tile at site (1,2), and the worst VSS rise at (357.2, 238.7) um, at a
corner buffer of the stretched link that leaves router 6, in the east
margin beside the strip.

The project's own checks of the ``signoff`` target gave the following
results. Scan shift through all 37 chains of the top and 4 of the tile, the
four-state reset checks on RTL and netlists of both levels, the Vt shares
(3.8% SLVT on the top's final layout, 8.1% on the tile's), the floorplan
checks of both levels on their placed and final layouts, the tile's clock
slew and flat timing passed. Flat timing read +26.2 ps setup at func SS and
+4.3 ps hold at FF, with shift at +225.4 and +4.3 ps. The drop of every tile
copy under its own replay of the virus was 0.366 to 0.425% on VDD and 0.334
to 0.343% on VSS, within the tile's 0.7%. The top's clock-tree slew check
failed at 18 of 9,591 pins at SS in both modes (worst 70.6 ps), and it stays
listed in ``signoff/pending``; so the ``signoff`` target ended with an
error, after both whole runs had passed.
