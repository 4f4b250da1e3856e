Fabric run 06: clock tree in the strip, tile pins on track, detailed route
==========================================================================

The top was placed again with the tiles moved onto the routing tracks,
given a new clock tree, and routed with ``make fabric-route``. Detailed
routing finished with 4 violations and extraction stopped on them, so the
final stage was not reached.

Cause
-----

Run 05 left every clock buffer outside the strip, although 3,088 counter
registers stand in it. The tree builder keeps its cells out of every
region, the counter bank's included, so the leaf buffers of the bank stood
at the strip corner, up to 80 um from their sinks. The 138 leaf buffers
there drove one or two gates each across the corner, which caused both the
overflow at the east edge of the tiles at sites (1,1) and (1,2) and the
3,093 clock pins over the 60 ps limit. The 47 tracks over the tile at
site (2,0) were one leaf net whose buffer had been pushed east of that tile.

After that, detailed routing found no access point on 4,883 tile pins,
because the tiles were placed on the placement grid and their M4 and M5
pins lay off the top's tracks (0.006 to 0.036 um), and because the tile
abstract merges the metal along its edges into obstructions that cover the
pins.

Fix
---

The clock tree stage drops the counter bank's region before the tree is
built. Electrical repair runs once, after the tree, with 30% slew and
capacitance margins, because on global routes it also buffers every net
over a tile for sharper edges (26,333 buffers on the first try), and the
route then overflowed by 3,701 tracks. The tiles are snapped to the 48 nm
track grid (at most 0.018 um, channels 11.976 and 11.880 um). Detailed
routing uses a copy of the tile abstract with a slot cut round each pin,
0.072 um (the wide-metal spacing) on each side, and the tiles are swapped
back to the abstract afterwards.

::

    [INFO CTS-0901]  Latency 241.0 - 460.5 ps, skew 219.5 ps, largest slew at a register 47.5 ps, wire 21429 um
    [INFO DRT-0199]   Number of violations = 4.
    [ERROR RCX-0577] 8 faults of the layout; no parasitics are kept.

The results before and after are listed in the following table.

============================  ========  =========  ========  ===========  ==========
Stage                         WNS (ps)  Hold (ps)  Overflow  Clock slew   DRC
============================  ========  =========  ========  ===========  ==========
Run 05, clock tree            +1.3      +10.0      226       3,093 over   n/a
Clock tree, this run          +16.0     +10.0      0         0 over       n/a
Global route, repaired        -58.7     +10.1      0         n/a          n/a
Detailed route, pins off grid n/a       n/a        n/a       n/a          13,877
Detailed route, this run      n/a       n/a        n/a       n/a          4
============================  ========  =========  ========  ===========  ==========

Not run or not met
------------------

Four shorts remain (three on M2, one on M6), all near x = 323.5 um between
y = 227 and 251 um, in the strip beside the tile at site (2,1). Extraction
refuses the layout with them, so routed timing, fill, the final timing in
both modes, the GDS merge and the picture were not run. Detailed routing
took 33 minutes.

Setup misses by 58.7 ps at SS on global routes. Setup repair on global
routes is undone by the router's own full timing, which ends worse than it
began, so the gate before detailed routing was widened from 2% to 8% of
the period. The worst paths are the output ports of local 6 and the long
link 6-7.

The pin slots rely on the tile's real metal keeping its spacing from the
pins. A top wire that ends in a slot beside a pin is not checked against
the tile's own metal there until the merged GDS is checked.

After this run the move of the tile origins onto the top's tracks was taken
out of the floorplan again. The floorplan check refused it: every copy lay up
to 18 nm off its site, and five copies then crossed their M6 supply pins at
other M7 points than the rest, so the tile's IR feed points no longer held
for them. The committed flow keeps the site table, and this route is not
reproduced by it. The site table itself has to be put on the 48 nm track
grid, with the M7 strap pitch kept equal for every copy, before detailed
routing of the top is tried again.
