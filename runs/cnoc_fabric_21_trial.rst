Fabric run 21: a copy of each clock gate over the aim (trial)
=============================================================

Fabric run 20 passed sign-off, but the project's own clock-tree slew check
found 21 of the top's 9,591 tree pins over the tree's 60 ps target at SS
(worst 67.9 ps), all on the gated nets of local 4's and local 6's egress
gates. Those are ICGx5 gates, the strongest single-width master, and each
drives eight or nine leaf buffers. This trial took fabric run 20's placed
design (the same tile, tile run 14) through the tree, route, ECO and final
stages again, at 8 threads, with a copy of each gate that still missed the
tree stage's 44 ps aim. The copying was a change to the tree stage in a
working tree of commit ``99c6f69`` and was not committed.

Fix tried
---------

After the tree and the sizing of the gates, each gate over the aim with
ICGx5 had its loads split into two groups by place (two means, started
from the two loads that lie farthest apart). The second group went to a
copy of the gate, with the same clock, enable and test enable, in the same
region group. The copy was set down on the line from the gate to the
centre of its loads, at the point of five (0 to 1 of the way) that gave the
lowest worst slew on its loads and on the clock net that feeds both gates.

At first the copy stood beside the gate, and local 4's egress copy, whose
two leaf buffers lie 42 um south of the gate, read 48.8 ps. With the point
chosen along the line, the copies stood at 0 to 1 of the way.

The tree builder's own option to copy clock gates was tried on the same
placed design first: it made 312 copies, mostly in the counter bank, and
left local 4's and local 6's egress gates as they were (51.0 and 50.8 ps).

Result
------

The tree stage split eight gates: the output-port gates of locals 0, 1, 4
and 6, the egress gates of locals 4 and 6 and two counter members. Every
gate and copy then read 22.4 to 38.9 ps on the placement estimate. The tree
stage met timing at +0.9 ps setup at SS and +10.0 ps hold at FF (+26.7 and
+8.8 ps in fabric run 20). Detailed routing took 308 s and read -6.9 ps
setup (-8.4 ps total) and +3.5 ps hold, and the first ECO pass closed in
97 s at +17.8 ps setup and +3.4 ps hold. The fabric flow took 11 min 43 s
from the floorplan, against 40 min in fabric run 20.

The clock-tree slew check passed in both modes at both corners. The worst
pin read 56.5 ps at SS (``clkbuf_leaf_2__13949_/A``) and 42.3 ps at FF.

``signoff run --only lock,size,structure,design,equiv,lvs`` passed each of
its groups on this layout (equiv 6 of 6, lvs 7 of 7).

The project's own equivalence proof of the top's netlist against its RTL
gave no answer (exit 2) within its 300 s budget, where fabric run 20's
netlist was proved in 10 s. The checker reported the eight copies' latches
as registers without partner. The proof was repeated with copied clock
gates allowed, with gates read as enables as well, with one settling tick,
with the resets named, and in the mode that allows copied registers; each
gave no answer. The tree builder's own 312 copies, on the tree stage's
netlist, gave no answer either, with copied gates allowed or not.

Decision
--------

The copies are not used: they would trade the miss of the clock-tree slew
target for an equivalence proof that gives no answer. The next attempt
(commit ``7cec86e``) keeps the netlist and moves the leaf buffers of each
gate still over the aim towards it, which shortens the gated net; it went
into fabric run 22.
