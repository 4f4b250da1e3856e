Tile run 09: pin-access band and a true abstract
================================================

Fabric run 08 failed sign-off's routing check with 622 faults between the
top's wires and the tile abstract, and its DRC with 10 V4 markers 24 nm
inside the tiles' edges. The top was routed against an edited copy of the
abstract with slots cut beside each pin, and the abstract carried no cut
layers. In the same placement routed without any band, 2,114 tile shapes
lie within 0.336 um of a pin edge, for example an M4 wire of
``loc_in_credit[0]`` 48 to 72 nm inside the south edge, exactly where the V4
markers were.

The tile flow now keeps a band of 0.336 um along every pin edge free of the
tile's own wires and vias on the pin layer and its neighbours (M4 to M6 on
the north and south edges, M3 to M5 on the east and west edges), but for one
corridor per pin on its own track. The depth is derived in section 9.6 of
the specification. The obstructions stand during routing only. The abstract
is written from the final GDS: M1 to M5 and V1 to V5 as the real shapes
within 1.08 um of the edge plus one rectangle over the interior, M6 as the
real shapes, and the pins with their stubs. The top is routed against that
LEF, which sign-off's ``[[macro]]`` names, and the edited copy is gone.

The results on the netlist of tile run 07 are listed in the following table.

================================  =============  ==========
Figure                            Without band   With band
================================  =============  ==========
Shapes in the band (own check)    2,114          0
Setup slack, SS (ps, flow)        +24.7          +24.6
Hold slack, FF (ps, flow)         +10.3          +10.1
Router violations                 0              0
Total wire (um)                   291,846        291,854
================================  =============  ==========

``signoff run signoff/cnoc_tile.toml --only routing,drc,macros`` passed
routing (6 of 6) and drc (3 of 3) on the tile with the band. The own checks
``tile-check-band`` and ``tile-check-abstract`` pass on it, and each fails on
its bad case (4 shapes in the band of a hand-written DEF, and V4 missing from
a copy of the abstract).

The first abstract wrote each stub as part of its pin. The pin's centre then
moved 0.13 um into the tile, and the top's global routing took pins from
gcells inside its own keep-out and overflowed at router 5's east edge, as in
fabric run 09. Written as obstructions that abut the pins, the stubs left
the top's global routing with no overflow (fabric run 10).

The band depth rests on the top's keep-out inset of 0.300 um, and nothing
checks the two settings together.
