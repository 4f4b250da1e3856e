Fabric run 22: leaf buffers drawn towards the clock gates (trial)
=================================================================

Fabric run 21 showed that a copy of each clock gate over the aim mends the
top's clock-tree slew (56.5 ps at worst), but the project's equivalence
proof gives no answer with the copies. This run kept the netlist and moved
cells instead. It was ``make signoff`` in a clean clone of commit
``7cec86e``, with ``../shared`` beside it, at 8 threads, and was stopped
in the first ECO pass.

Fix tried
---------

After the tree and the sizing of the gates, each gate still over the 44 ps
aim with ICGx5 drew the clock buffers that it drives towards itself, by the
share of the way (0, 0.15, 0.3, 0.45, 0.6 or 0.75) that gave the lowest
worst slew on the placement estimate, over the gate's own net and the nets
of those buffers. The gated net is then shorter; the buffers' own nets grow
longer, and the search weighs both.

The tile flow repeated tile run 14 exactly (the same final DEF), and the
top's placement repeated fabric run 20's (the same placed DEF).

Result
------

=================================================  =========  =====  ==============
Gate (gated net)                                   Before     Share  After
=================================================  =========  =====  ==============
local 0 output port                                46.6 ps    0.30   39.6 ps
local 1 output port                                46.0 ps    0.30   39.1 ps
local 4 egress stage                               53.7 ps    0.60   38.0 ps
local 4 output port                                47.8 ps    0.60   39.5 ps
local 6 egress stage                               53.6 ps    0.60   37.3 ps
local 6 output port                                51.9 ps    0.60   36.3 ps
counter group 2, member 1                          46.6 ps    0.45   33.0 ps
counter group 2, member 3                          47.0 ps    0.30   37.3 ps
=================================================  =========  =====  ==============

Figures are the worst slew on the placement estimate after the tree, over
the gate's net and its buffers' nets. The tree stage met timing at +11.8 ps
setup at SS and +9.9 ps hold at FF, and global routing after the repair
read +19.8 ps setup and +1.7 ps hold (+14.8 ps setup in fabric run 20).

Detailed routing took 1,133 s (661 s in fabric run 20) and read -199.2 ps
setup at SS (-2,084.3 ps total) with +5.5 ps hold at FF. The ten worst
paths run from tile 5's local-port outputs (``loc_out_data``) to local 5's
egress registers: the net from ``rebuffer522`` at (241.9, 210.6) to
``load_slew9273`` at (235.2, 234.9), 30 um apart, was routed with 216 um of
wire, and the net from the tile's pin to ``rebuffer521`` with 230 um, which
put 37 to 50 fF on the tile's output and a BUFx2. Fabric run 19 had ended
the same way (-325.8 ps, tile 5's local-port outputs and links from tile 3
laid round the tiles). The first global route of the stage ended with an
overflow of 14 tracks (10 on M6), its tightest area at (242.8, 223.4) to
(245.1, 225.7) um, tile 5's north-east corner, at 136% of what detailed
routing can fill. After the repairs on global routes, the last incremental
route still left 13 gcell edges with more wires than free tracks: nine in
the columns over tile 5's and tile 6's edges (x = 240.0 and 253.1 um) with
no capacity, where a pin is reached through the band, and four at y = 225.2
um between x = 249.1 and 253.6 um, each one wire over 19 to 37 tracks,
where the channel between tiles 5 and 6 meets the channel between the tile
rows. Fabric runs 20 and 21 left no edge over. The route stage then gated
detailed routing on timing alone, so it started on this overflow.

The first ECO pass changed 265 cells, 122 of them hold buffers in front of
registers fed from input ports, and destroyed the wires of 204 of 527
touched nets. Its detailed routing left 7 violations after its first call
(17 min 9 s) and 5 after its second (9 min 53 s), and its third still had
25 after 8 minutes. The run was stopped 43 minutes into the pass, as it was
not converging and the session left no time for its sign-off.

Decision
--------

The drawing of leaf buffers was taken out again (commit ``271f86a``), so
that the flow is again that of release 1.0, whose layout (fabric run 20)
stays signed off. The fix itself met its aim on the placement estimate; the
run was lost to the detailed router's detours round tile 5 (fabric run 19
ended on the same detours). Since commit ``a9bcc51`` the route stage does
not start detailed routing where the last global route leaves a channel edge
over its tracks, so such a run now stops within minutes. A weakness of the
flow stays open: no step yet frees the mouth of the channel between tiles 5
and 6, or finds nets routed far longer than their global route and routes
them again.
