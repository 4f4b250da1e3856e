Tile run 08: grid trials against the edge hot spots
===================================================

The drop map of tile run 07 put every hot spot at the port registers along
the tile's edges, not over the crossbar. The worst VSS point (4.77 mV) lay
among the local port's input registers at the south edge, where the first
VSS strap on M6 stands 4.3 um in from the core edge while the first VDD strap
stands 1.6 um in. In the current file of that run the M5 straps of the south
edge carry up to 0.28 mA per segment against 0.11 mA in the middle of the
tile, and one M5 to M6 crossing beside the local port carries 0.24 mA.

Two trials were run on the netlist of run 07, each through the whole tile
flow and ``signoff run signoff/cnoc_tile.toml --only power,ir``. Trial A
adds one VSS strap beside each edge, on M6 along the horizontal edges and on
M5 along the vertical ones, 0.27 um inside the core. Trial B also widens the
M5 straps from 0.12 to 0.216 um, which doubles the cuts at every crossing.
The results are listed in the following table.

==========================  =============  =========  =========
Figure                      Run 07         Trial A    Trial B
==========================  =============  =========  =========
VDD drop (%)                0.584          0.684      0.449
VSS rise (%)                0.682          0.620      0.450
VSS feed points             144            160        160
Setup slack, SS (ps, flow)  +24.7          +24.0      +32.4
Hold slack, FF (ps, flow)   +10.3          +9.4       +10.7
Router violations           0              0          0
==========================  =============  =========  =========

Trial A cured the VSS gap at the edges (the west and east columns fell from
3.1 to 1.7 mV), but the new placement moved a cluster of output buffers and a
clock leaf buffer to the two VDD M5 straps at x = 62.1 and 67.5 um near the
south edge, and VDD rose to 4.79 mV. The via stacks and the single M5 to M6
crossing there were the limit, which the wider straps of trial B relieve.
Trial B became the tile's grid. The wider M5 straps take about 4% more of
the M5 tracks, and the tile still routed with no violation.
