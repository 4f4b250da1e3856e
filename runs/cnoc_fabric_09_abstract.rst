Fabric run 09: tile abstract with the real edge shapes
======================================================

Run 08's whole sign-off found 622 routing faults between the top's wires and
the tile abstract, whose merged obstructions cover the pins' surroundings,
and 10 V4 markers just inside the tiles' edges. Run 09 wrote the abstract
with ``-bloat_factor 0 -edge_detail 1.0``, which keeps the real shapes within
1 um of the edge and closes the rest, and cut the routing view's slots to
the pins' own shapes. On that abstract, 47 of the 1,487 M4 and M5 edge pins
have a tile wire 24 nm beside them, inside the slots of run 08.

Placement changed
(setup -176.9 ps, 96 tracks of trial overflow), and global routing stopped
with 39 gcell edges short of tracks at the east edge of router 5 (x = 240
um, y = 193 to 221 um), where the edge gcells kept no capacity. The change
was withdrawn and the flow went back to run 08, which it reproduced.

=============================  ==========  ==========
Figure                         Run 08      Run 09
=============================  ==========  ==========
Placement setup (ps)           -143.9      -176.9
Trial overflow (tracks)        52          96
Global route overflow (edges)  0           39
=============================  ==========  ==========

Not run: detailed routing and sign-off of run 09. The abstract still
carries no cut layers, so the V4 markers would have stayed.
