Fabric run 08: clean rebuild, repair, GDS and the first whole sign-off
=====================================================================

The fabric was rebuilt from a clean checkout after the tile of tile run 07.
The first pass (08a) differed from run 07g at every stage from placement on
(setup -44.3 ps placed, against -87.6 ps), and detailed routing ended with
15 violations, all in a column at x = 323.2 to 323.8 um over the strip's full
height::

    Violations left: 7 Short on M2, 4 Lef58EolKeepOut on M2, 2 Lef58SpacingEndOfLine on M2, 1 Short on M4, 1 Short on M6.
      3 at ( 323.77 236.66 ) - ( 323.80 236.68 ): more nets than tracks

Two faults lay behind it. On a clean build the tile's timing view does not
exist when make reads the flow, so the top was synthesized from the tile's
RTL. The view's path is now fixed and synthesis waits for the tile's views.
The column lies 2 to 3 um west of local 6's fence, where the wires that leave
the fence cross the bank's cells packed against its edge. A second call of
the router on 08a's wires took the 15 violations to 5 in 424 s, so routing
now calls the router up to three times, and a 3 um band west of the fence is
kept free of cells (08b).

Run 08b placed with the tile's timing view and the band, routed with no
violation on the first call (route stage 108 s) and met timing. The
following table gives the stages of 08b against 07g.

===========================  ==========  ==========
Stage                        07g         08b
===========================  ==========  ==========
Placement setup (ps)         -87.6       -143.9
Clock tree setup (ps)        +22.2       +20.0
Global route, repaired (ps)  +28.9       +24.4
Routed setup SS (ps)         -4.8        +18.8
Routed hold FF (ps)          +6.9        +9.8
Router violations            0           0
===========================  ==========  ==========

Setup at placement is taken with ideal clocks, and the clock tree stage
repairs it.

Repair on the routed database
-----------------------------

A sign-off run of slack, electrical, structure and crossings on 08b passed
all but electrical, which found 60 scan enable pins of the counter bank at
340 ps against 320 ps, on two nets of 65 loads each, and presetn meeting
logic with no buffer. The repair stage had given both nets' drivers a
BUFx16f, which cleared them on the old wires, but the slew at the far pins
comes from the wire and was worse after rerouting. The repair now splits
every missing net of more than 16 loads at once and buffers presetn after
its port (08c). It inserted 83 group buffers and 146 hold buffers, resized
2 drivers and rerouted with no violation. The stage repeats exactly at 8
threads, as the rerun of route and repair for the shared routing script
showed.

=======================  ==========  ==========
Figure                   08b         08c
=======================  ==========  ==========
Final setup SS (ps)      +18.9       +18.7
Final hold FF (ps)       +9.8        +8.3
Slew misses, sign-off    60          0
Router DRC markers       0           0
=======================  ==========  ==========

Whole sign-off
--------------

``signoff run signoff/cnoc_fabric.toml -j 10 --record --out
build/signoff/cnoc_fabric`` ran every check on 08c in 2,832 s::

    FAIL  ir           0 of 2 items passed, 1536 s
            fail drop/VDD: 6.2937 % (at most 1.7), 44.1 mV at rebuffer3362 (23.382, 252.99)
            fail drop/VSS: 6.1249 % (at most 1.7), 42.9 mV at output7546 (2.943, 253.26)
    FAIL  routing      5 of 10 items passed, 1779 s
            fail rules/Metal_Spacing/M5: 490 in .../routing/violations.txt: _08079_ and inst:u_tile6 at 259.500 123.090 um, ...
            fail rules/Short/M5: 112 in .../routing/violations.txt: _08082_ and inst:u_tile2 at 258.396 111.239 um, ...
    FAIL  drc          3 of 4 items passed, 2832 s
            fail rule/V4.S.1-2-3: 10 of 'Min. spacing between V4 : 33nm' at (192.88, 8.68) in cnoc_fabric, ...
    SIGNOFF FAIL cnoc_fabric (not signed off): 26 passed; failed: routing, ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, LVS of the merged GDS among them (0 shorts, 0 of
56,383 nets open), which run 07's GDS had failed because the mirrored tiles
stood one tile height low. The following table gives the main figures.

===============================  ================================
Figure                           Value
===============================  ================================
Setup slack, func SS (ps)        +33.0 (loc4_in_data[127])
Hold slack, func FF (ps)         +6.8
Setup slack, shift SS (ps)       +234
Worst slew, SS (ps)              272 (limit 320)
Port skew, clk SS (ps)           34.5 (limit 37.0)
Clock-pin slew TT (ps)           36.7 (limit 60)
Power, virus at TT (mW)          247.5
Static drop VDD / VSS (%)        6.29 / 6.12 (limit 1.7)
Routing rule faults              622 against the tile abstract
DRC markers judged               10 (V4 spacing)
Mutants caught                   26 of 30, control 20 of 20
Line / branch coverage (%)       99.66 / 98.58
===============================  ================================

The routing faults all lie between the top's wires and a tile. The top is
routed against a copy of the tile abstract with slots cut beside each pin,
while sign-off judges it against the abstract, whose merged obstructions
cover the pins' surroundings. LVS finds no short, so the shorts are against
merged metal that is not there. An abstract with the real shapes shows that
47 pins have a tile wire 24 nm beside them, inside the slots, so some of the
spacing faults may be real. The V4 markers lie 24 nm inside the south edge
of the row-0 tiles and the north edge of router 3, where the top's vias onto
the pins meet the tile's own V4 vias, which the abstract does not carry.

The drop map of the run has a median of 3.1 mV on VDD and 3.4 mV on VSS, and
the nodes over 11.9 mV (1.7%) crowd the west margin beside local 4's fence
and port buffers (x 0 to 40, y 160 to 260 um), the strip corner and the
mouth of the east channel. The top's analysis carries no current of the
tiles. The per-copy table (``make fabric-ir-per-copy``) applies each copy's
boundary activity from this run to the tile's input ports and scales the
tile's own drop by the power ratio:

=========  ==========  =======  ========  ========
Copy       Power (mW)  Scale    VDD (%)   VSS (%)
=========  ==========  =======  ========  ========
own        21.190      1.000    0.584     0.682
u_tile0    19.630      0.926    0.541     0.632
u_tile1    18.663      0.881    0.515     0.601
u_tile2    18.331      0.865    0.505     0.590
u_tile3    19.335      0.912    0.533     0.622
u_tile4    20.010      0.944    0.552     0.644
u_tile5    18.646      0.880    0.514     0.600
u_tile6    18.121      0.855    0.500     0.583
u_tile7    18.644      0.880    0.514     0.600
=========  ==========  =======  ========  ========

Every copy stays inside the tile's 0.7%. Power from the ports alone is
21.19 mW for the tile's own workload against 25.55 mW with every pin
annotated, so the table rests on the ratio and keeps the tile's own current
map.

Own checks on run 08
--------------------

Flat timing on both levels' final netlists of 08c and every copy's
parasitics: setup +24.7 ps and hold +29.7 ps at SS, hold +8.3 ps at FF in
func mode, and in shift mode +222.5 ps setup at SS and +8.3 ps hold at FF,
all from registers, with no unannotated driver. Scan shift passed through
every chain of both levels (37 in the top, 4 in the tile, 3,224 cycles at
10 ns), and the four-state check found no unknown control output after reset
at either level, on RTL and final netlists.

``bash .ci/run`` on a clean clone of the landing rebuilt both levels in
36 minutes at 8 threads, passed its 14 steps, and its fabric flow gave a
final netlist equal byte for byte to that of 08c.

Not run or not met: the top's drop, its routing against the tile abstract
and the V4 markers are open in ``signoff/pending``. DRC ran on 282 of the
die's 1,406 windows.
