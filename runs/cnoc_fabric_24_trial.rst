Fabric run 24: leaf buffers drawn towards the clock gates, again (trial)
=======================================================================

Fabric run 22 drew the leaf buffers of each clock gate still over the 44 ps
aim towards the gate, and lost its detailed route to detours round tile 5.
This run repeated that change on top of the hold zone of commit
``9e2bc51`` (fabric run 23), whose ECO no longer spends its time at router
6's north-east corner, to see whether the detours came back. It was
``make fabric-final`` from fabric run 20's placement in a copy of its build,
with commit ``9e2bc51`` and the drawing of commit ``7cec86e`` applied, at 8
threads. Nothing of it was committed.

Result
------

The tree stage drew the same buffers by the same shares as fabric run 22
(local 4's and local 6's egress gates 0.60 of the way, to 38.0 and 37.3 ps
on the placement estimate) and met timing at +11.8 ps setup at SS and
+9.9 ps hold at FF. The route stage's repairs on global routes ended at
-85.8 ps setup at SS (-435.5 ps total) and +1.5 ps hold at FF, and the last
global route left three channel edges with one wire more than their tracks,
all at y = 225.15 um between x = 250.8 and 252.5 um (38 wires on 37 tracks,
35 on 34 and 36 on 35): the mouth of the channel between tiles 5 and 6,
where fabric run 22 left four. The route stage's gate (commit ``a9bcc51``)
stopped the run there, before detailed routing, 48 s into the stage.

Fabric run 23, the same flow without the drawing, left no edge over.

Decision
--------

Drawing the leaf buffers towards their gates overflows the mouth of the
channel between tiles 5 and 6 in both runs that tried it, and is not taken
up. The gates whose pins miss the target are local 4's and local 6's
egress gates, which stand in the exclusive fences of their local ports;
the tree builder keeps every buffer out of a region, so their leaf buffers
stand at the fences' edges (fabric run 25).
