Fabric run 25: clock buffers of fenced gates in their fences (trial)
===================================================================

On fabric run 23's layout 18 of the top's 9,591 clock-tree pins were over
the 60 ps target at SS (worst 70.6 ps), all on the gated nets of local 4's
and local 6's egress gates. Both gates stand in the exclusive fences of
their local ports, and the tree builder keeps its buffers out of every
region: after fabric run 23's tree stage, local 6's egress gate at (340.1,
249.2) um drove eight leaf buffers at x = 325 um and one at x = 356 um, the
two edges of its fence, and local 4's egress gate drove buffers at y = 210
and 254 um. Drawing the buffers towards the gate (fabric runs 22 and 24)
could not take them into the fence either. This run was ``make
fabric-final`` from fabric run 23's build copy, with commit ``ce83a37``, at 8
threads.

Fix tried
---------

After the tree, each clock buffer that a gate standing in a fence drives
joins that fence and is set at the centre of its own sinks, 1 um inside the
fence, before the legalization that follows the repairs. It moved 115
buffers.

Result
------

On the placement estimate the egress gates read 50.5 ps (local 4) and
53.0 ps (local 6) against 53.7 and 53.6 ps, and the output-port gates of
locals 4 and 6 fell under the 44 ps aim. The tree stage met timing at
+7.6 ps setup at SS and +10.0 ps hold at FF. Detailed routing ended at
-32.6 ps setup at SS with no violation, and the ECO closed in its second
pass (110 s and 60 s) at +13.9 ps setup and +3.7 ps hold; its first pass
put 140 hold buffers in front of registers fed from input ports.

On the final layout every one of the 9,591 tree pins met the target in both
modes at SS and FF, worst 58.6 ps at ``clkbuf_leaf_0__13948_/A``. The route
gate, the floorplan check, the Vt share (1.3% SLVT), equivalence with the
RTL and flat timing (+13.9 ps setup at func SS) passed. ``signoff run
--only lock,slack,electrical,clocks`` passed electrical but failed slack:
hold at FF read -1.1 ps on three scan paths inside local 7's unit, from
registers under local 7's output-port gate to ungated registers (``SI``
pins), 1.8 ps in all, where the flow read +4.8 ps on the worst of them.

The ECO was run again from the same routed layout with a hold margin of
6 ps (the 5.9 ps between the two readings). The hold repair put in 1,775
buffers and resized 327 cells, the pass changed 2,040 cells, and it closed
in one pass of 618 s at +8.1 ps setup and +8.2 ps hold, and ``signoff run
--only lock,slack,electrical,clocks`` then passed slack and electrical (its
clocks group was stopped unfinished, to free the machine). The
tree pins missed again, though: two pins of one gated net read 60.5 ps at
SS in both modes.

Decision
--------

Neither layout was signed off, and the change was taken out again (commit
``6367409``), so that the flow is that of commit ``9e2bc51`` (fabric run 23,
release 1.1). Moving the buffers into the fences is the fix of the slew
miss; what it lacks is hold margin on the scan paths of the ungated local
units that a layout with it ends with, without the thousands of buffers that
a margin over the whole top puts in. The top's clock-tree slew stays listed
in ``signoff/pending``.
