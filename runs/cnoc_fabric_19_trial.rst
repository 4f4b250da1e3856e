Fabric run 19: clock gates sized and buffered after the tree (trial)
=====================================================================

Fabric run 18 was signed off, but the project's own clock-tree slew check
found 23 of the top's 9,591 tree pins over the tree's 60 ps target (worst
70.2 ps), and the final-layout floorplan check found 2 of the 3,356 bank and
APB cells outside the strip. This trial took the design of fabric run 18
(tile run 13's tile) through the top's flow again, from the floorplan, at 8
threads, with the fixes of commit ``7f490ce``.

Causes
------

Clock gates. Each of the 23 pins is the input of a leaf buffer on the gated
net of one of three clock gates. The tree builder keeps every gate as
synthesis mapped it: local 4's and local 6's egress gates are ICGx5 and
drive eight and nine leaf buffers spread over 63 and 65 um, and a counter
member's gate is an ICGx2 with three leaf buffers. A probe of fabric run
18's layouts read every top gate at each master, on the placement estimate
after the tree and on the routed wires with their extraction:

=============================================  ===========  ==========  ==========
Gate (gated net)                               Master       Tree stage  Final
=============================================  ===========  ==========  ==========
local 4 egress stage                           ICGx5        53.7 ps     70.2 ps
local 4 egress stage, ICGx6p67DC               ICGx6p67DC   42.3 ps     55.9 ps
local 6 egress stage                           ICGx5        53.6 ps     62.2 ps
local 6 output port                            ICGx5        51.9 ps     56.6 ps
counter group 4, member 5                      ICGx2        46.4 ps     62.0 ps
counter group 4, member 5, ICGx3               ICGx3        33.9 ps     n/a
local 1 output port                            ICGx4        53.6 ps     59.0 ps
=============================================  ===========  ==========  ==========

The placement estimate read these nets 1.04 to 1.34 times faster than
extraction, so a gate is sized at the tree stage to at most 60 / 1.34 =
44 ps on the estimate.

The gates wider than ICGx5 (ICGx5p33DC to ICGx8DC, 2.592 um against
1.188 um) cannot stand in the top's own cell regions. The M3 straps of
those regions alternate VDD and VSS every 2.12 um, and placement's
blocked-layer check rejects the wide gates' M2 shapes under them. With an
ICGx6p67DC in local 6's fence, ``check_placement`` failed the blocked-layer
check at each of the 277 sites tried along one row, and legalization
stopped (DPL-0036) for local 6's two gates. Fabric run 18's trials with
ICGx8DC had stopped the same way on the routed database.

Bank cells. The bank's fence is dropped before the tree, so that the tree
builder can put leaf buffers beside the bank's registers. The tree stage's
legalization then moved ``g_counter_group[2].g_member[0].value[45]`` and
``g_counter_group[7].g_member[4].value[46]`` so that their centres stood
0.1 and 2.2 um outside the strip, and the first ECO pass took the first a
further 1.4 um out.

Fixes tried
-----------

* After the tree, each gate whose worst load reads over 44 ps on the
  placement estimate takes the first stronger single-width gate that meets
  that aim, in its own flavour. A gate that misses it even as an ICGx5
  drives one clock buffer (BUFx8 to BUFx16f) at the centre of its loads.
* After each legalization of the tree, route and ECO stages
  (``flow/fabric/strip.tcl``), a bank cell whose centre lies outside the
  strip is set at the nearest point inside it, with 2 um to spare, and
  legalized again with every other cell locked. On fabric run 18's tree
  stage this put both cells back inside, 0.1 and 3.0 um from where they
  stood, with a clean placement check.

Result
------

At the tree stage one gate was resized (the counter member's ICGx2 to
ICGx3, 46.4 to 33.9 ps), and eight gates were given a clock buffer: the
output-port gates of locals 0, 1, 4 and 6, the egress gates of locals 4 and
6, and two counter members. Their worst load read 34.0 to 43.9 ps. The tree
stage's timing met (+27.9 ps setup at SS, +10.0 ps hold at FF), no bank cell
was outside the strip, and global routing after the repair read +28.3 ps
setup and +1.4 ps hold.

The buffers made the clock of the gates' registers later. On the placement
estimate, the mean clock arrival at SS of local 4's egress registers moved
from 566.6 to 586.0 ps, of local 6's from 580.8 to 608.8 ps, and of local
6's port unit from 594.7 to 604.5 ps. Sign-off's skew at port registers had
been 26.7 ps of its 30 ps in fabric run 18.

Detailed routing took 1,354 s (838 s in fabric run 18) and read -325.8 ps
setup at SS: the outputs of tile 5's local port to local 5's egress stage
and links from tile 3 were laid round the tiles, up to 56 fF on a BUFx2.
The first ECO pass changed 168 cells and destroyed the wires of 193 nets.
Its detailed routing left 3, 3 and 2 violations after its three calls, and 4
after each of the two rounds that route the marked nets again, all beside
the strip's lower edge at x = 355.2 to 355.6 um. After 97 minutes of that
pass, extraction refused the layout for its 8 shorts (RCX-0577), which ended
the flow: the ECO stage runs its next pass only on an extracted layout. A
clean clone of ``7f490ce`` repeated the flow exactly (the same tree-stage
and route-stage databases) and was stopped in its first ECO pass.

The clock buffers were taken out again (commit ``a1296d0``): they moved the
clock of port registers whose skew had little margin, and the run reached
no layout. That the ECO stage stops when extraction refuses a pass's shorts,
rather than handing them to its next pass, is a weakness of the flow that
this run showed and that stays open. The
single-width resizing and the bank's return to the strip were kept and went
into fabric run 20.
