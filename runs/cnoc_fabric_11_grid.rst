Fabric run 11: a grid for the top's own cells
=============================================

Fabric run 08 dropped 44.1 mV on VDD and 42.9 mV on VSS against the top's
share of 11.9 mV. Its current file shows that the tiles' current enters the
top's grid at their M6 pins: 1,064 M6 to M7 vias at the tile pins carry
0.289 A of VDD current and 1,152 carry 0.291 A of VSS current, while 5,193
and 5,823 via stacks from the rails carry the top cells' 0.066 and 0.067 A.
The worst VDD node lay on a rail lined with clock leaf buffers, 182 uA over
11.7 um, and its 44 mV split into about 27 mV along the M1 and M2 rails,
12 mV in the M2 to M7 stack (about 39 ohm) and 5 mV from M7 to the bump. The
west margin had no VSS strap on M7 at all, because the strap pattern began
with VDD and the grid generator drops the strap ahead of the first.

The grid of section 10.2 of the specification was built in eight trials:
M3 straps over every cell region, M6 straps in the side margins and the
strip's vertical leg, one more VDD strap on M7 in every channel and side
margin, and the M7 pattern starting with VSS. Trials with M6 in the strip's
horizontal leg or corner failed global routing. Guards over the tiles keep
the top's straps out of the tiles' pin-access band while the grid is
generated. The last trial ran from placement to the final layout, and
``signoff run --only power,ir`` on it, with the tiles' power set to the
25.2 mW of their own run, gave the figures in the following table.

===========================  ===============  ===============  ========
Figure                       Fabric run 08    Run 11 (trial)   Budget
===========================  ===============  ===============  ========
VDD worst (mV)               44.1 (6.29%)     12.68 (1.81%)    11.9
VDD median (mV)              3.10             3.01
VDD nodes over 11.9 mV       6,416            286
VSS worst (mV)               42.9 (6.12%)     15.44 (2.21%)    11.9
VSS worst, top's cells (mV)  42.9             11.40            11.9
Setup slack, SS (ps)         +18.7            +10.6
Hold slack, FF (ps)          +8.3             +9.1
Router violations            0                0
===========================  ===============  ===============  ========

The worst VDD node lies in the south margin under local 0, about 40 um from
the nearest VDD bump. On VSS every tile node reads 14.2 to 15.4 mV, as in
run 08, where the margin hid them. That drop lies in the M7, M8 and M9 mesh
under the tiles' current, which a grid in the cell regions cannot move. The
meshes already use the widest M8 and M9 straps that the kit allows (2.0 um
at the least spacing for that width). The bumps were fed at three points on
each strap under the pad, 6 of its 16 um, so the feed points now run along
the whole pad (fabric run 12).

A script of its own that used OpenROAD's grid analysis on the same layouts
gave drops above 1 V, so it was not used, and every figure above comes from
the sign-off command.
