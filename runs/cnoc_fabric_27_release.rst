Fabric run 27: APB command fields without reset, buffers in the strip, port skew
================================================================================

An APB reset is asserted asynchronously to ``pclk`` and reaches the APB
block's registers through their D logic, so on the reset net's skew the
command request could rise in the edge in which the command fields were
already cleared, and the counter control then carried out the cleared
fields, for example a snapshot of counter 0 in place of a set mode 1. The
COMMAND handshake bench (``cnoc_command_skew_tb``) models that skew with two
copies of the block. On the RTL of ``93aa8e5`` it failed in 6 of its 24
skewed cases, in both simulators. The fields now take no reset (commit
``9572537``), the bench passes, and the top was laid out again from
synthesis. The first try stopped at the route gate, and the layout of its
mend passed sign-off's slack and electrical checks but failed the skew at
port registers. Both causes were found and mended in the flow (commits
``37f7d78`` and ``60a70a1``). The whole run was then made as
``make signoff`` in a clean clone of commit ``60a70a1``, with ``../shared``
beside it, at 8 threads. The tile did not change, and its whole run is tile
run 16.

First try: the channel's mouth
------------------------------

Global routing left 7 edges over their tracks, by 1 or 2, all at
x = 240.54 um and y = 232.56 to 237.69 um, where the channel between rows 1
and 2 meets the strip. The placement's trial route had read 18 tracks over
on 14 edges::

    route: last global route leaves 6 pin-column edges and 7 channel edges over their tracks
    Error: route.tcl, 116 route: global route leaves 7 channel edges over their tracks
    ((240.5400, 233.1300) um, 30 wires on 28 tracks; (240.5400, 237.1200) um, 38 wires on 36 tracks; ...)

The last 15 um of that channel before the strip held 479 cells after
placement: 313 rebuffers, 77 slew buffers, 26 length buffers and all 57 port
buffers of the APB pins, whose pins stand on the notch's west edge 30 um
further north. The whole strip and the channels' crossing are the counter
bank's region, and a cell outside every group is legalized out of every
region. Each buffer that port buffering or repair had put in the strip was
therefore moved to the nearest free rows, that spot, whose soft blockage
binds global placement only. Every APB wire ran from its pin down to the
spot and back up to the APB block, and each overflowing edge carried 1 to 4
APB nets.

Port and repair buffers that stand in the bank's region after placement's
repair, and in no fence, now join the bank's group (484 cells). The trial
route read no overflow, the spot held 346 cells, and the route gate passed.
Detailed routing ended with no violation in 259 s, and the ECO closed in
one pass of 30 s with +29.7 ps setup at SS and +2.7 ps hold at FF.

Second try: skew at port registers
----------------------------------

``signoff run --only lock,slack,electrical,clocks`` on that layout passed
slack (+28.4 ps setup, +1.2 ps hold) and electrical, and failed one item of
its clocks check::

    fail port_skew/func/SS/clk: 0.0386 ns (at most 0.037035),
    g_local[1].u_local_port.loc_out_vc[0]$_DFFE_PP_/CLK at 0.4657, mean 0.5043; 98 of 2259 port registers over

The clock arrivals at the port registers of each local port are listed in
the following table, in ps at SS, as the tree stage's placement estimate,
the flow's extraction and sign-off read them. Each mean is that of the
port unit's 282 registers, and the reference is the mean over the clock's
registers.

==========  ===============  ===============  ===============
Port unit   Tree stage       Flow, routed     Sign-off
==========  ===============  ===============  ===============
Local 0     521.2            507.2            483.0
Local 1     518.8            502.9            475.6
Local 2     522.7            505.8            478.0
Local 3     530.1            535.6            512.2
Local 4     518.1            517.5            495.6
Local 5     524.0            531.3            512.0
Local 6     526.3            531.9            506.8
Local 7     522.8            520.3            495.0
Earliest    507.9            493.0            465.7
Reference   n/a              527.9            504.3
==========  ===============  ===============  ===============

The tree stage saw every unit within 6 ps of the others. After routing, the
units of routers 0, 1 and 2, along the south edge, came in 20 to 30 ps
before the rest. The flow's extraction read the earliest register 34.9 ps
early, 3.7 ps less than sign-off.

The ECO stage now swaps the leaf buffer of every port register more than
25 ps early from the low-Vt cell to the regular-Vt cell of its size, which
keeps its footprint and wires and is about 10 ps slower. From the same
routed database 15 leaf buffers of locals 0, 1 and 2 (27.6 to 36.0 ps early)
were swapped. The earliest port register then read 24.5 ps early and the
latest 27.5 ps late on the flow's extraction, and the ECO closed in one
pass of 28 s with +36.7 ps setup at SS and +2.6 ps hold at FF.

Whole run
---------

The flow in the clean clone built the same final layout as the working
tree's run of the same commit, byte for byte: synthesis 27 s, placement 44 s,
the tree stage 51 s, the route stage 269 s and one ECO pass of 29 s, at 8
threads. The tile's whole run is tile run 16 (``SIGNOFF PASS cnoc_tile: 27
passed``). The top's whole run gave the following lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 71 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 93 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    7 of 7 items passed, 201 s
    PASS  bench        14 of 14 items passed, 210 s
    PASS  rtl          6 of 6 items passed, 211 s
    PASS  placement    4 of 4 items passed, 249 s
    PASS  coverage     3 of 3 items passed, 314 s
    PASS  gatesim      20 of 20 items passed, 502 s
    PASS  grid         7 of 7 items passed, 770 s
    PASS  mutants      2 of 2 items passed, 1098 s
    PASS  macros       7 of 7 items passed, 1100 s
    PASS  electrical   13 of 13 items passed, 1220 s
    PASS  parasitics   3 of 3 items passed, 1222 s
    PASS  slack        42 of 42 items passed, 1227 s
    PASS  corners      11 of 11 items passed, 1228 s
    PASS  power        4 of 4 items passed, 1571 s
    PASS  lvs          7 of 7 items passed, 2098 s
    PASS  clocks       16 of 16 items passed, 2844 s
    PASS  exceptions   3 of 3 items passed, 2844 s
    PASS  constrained  19 of 19 items passed, 2845 s

The figures against fabric run 23 (release 1.1) are listed in the following
table.

=================================  ===============  ===============
Figure                             Fabric run 23    Fabric run 27
=================================  ===============  ===============
Setup slack, func SS (ps)          +47.9            +37.1
Hold slack, FF (ps)                +4.0             +1.1
Worst slew at SS (ps)              289.0            254.7
VDD drop (%)                       1.56 (10.9 mV)   1.39 (9.7 mV)
VSS rise (%)                       1.41 (9.9 mV)    1.43 (10.0 mV)
Skew at port registers (ps)        24.5             30.8
Top's placed instances             46,293           48,224
Cell area of the top (um2)         6,613            6,681
Power at the virus, TT (mW)        245.2            246.2
Tree pins over 60 ps, SS           18 (70.6 ps)     12 (108.5 ps)
=================================  ===============  ===============

The worst VDD drop is at (194.5, 362.6) um, in the north margin above the
tile at site (1,2), and the worst VSS rise at (356.1, 237.1) um, at a leaf
clock buffer in the east margin at the strip's lower edge. The skew at port registers is
28.7 ps at SS and 30.8 ps at FF, against 37.0 ps. Mutants: 26 of 30 and 19
of 20 caught; fabric mutant 5, new in this draw, is ``!command_bad`` stuck at
1 in the fields' load condition, so the fields also load on a refused COMMAND
write, where no request follows that could read them.

The project's own checks of the ``signoff`` target gave the following
results. Scan shift through all 37 chains of the top and 4 of the tile, the
four-state reset checks on RTL and netlists of both levels, the Vt shares
(3.4% SLVT on the top's final layout, 8.1% on the tile's), the floorplan
checks of both levels on their placed and final layouts (widest plain
channel 11.88 um), the tile's clock slew (49.8 ps) and flat timing passed.
Flat timing read +26.2 ps setup at func SS and +2.6 ps hold at FF, with
shift at +211.1 and +2.6 ps. The drop of every tile copy under its own
replay of the virus was 0.366 to 0.425% on VDD and 0.334 to 0.343% on VSS,
within the tile's 0.7%. The top's clock-tree
slew check failed at 12 of 9,495 pins at SS in both modes (worst 108.5 ps),
and it stays listed in ``signoff/pending``; so the ``signoff`` target ended
with an error, after both whole runs had passed.

Whole CI runs in clean clones with an empty home passed all 19 steps: of
commit ``37f7d78`` (the flow before the port-skew guard) in 1,933 s, and of
commit ``60a70a1`` in 2,068 s. Both ran beside this work's other runs. In
the second, every lane but the simulator benches' had ended after 1,368 s,
and that lane, which ran while the eight sign-off runs of the tile copies'
drop used the machine, ended 700 s later. On an otherwise idle machine a
whole CI run of ``89024f9`` (this run's records) took 2,334 s, set by that
lane again: its seven bad-input cases of the fabric bench each build a copy
of the bench in about 4.5 minutes, one after another.

Open
----

The top's clock-tree slew check fails at 12 of 9,495 pins at SS, worst
108.5 ps at ``clkbuf_leaf_156_clk/A``, against 18 pins and 70.6 ps in fabric
run 23. Ten of them read 60.2 to 62.7 ps, one on a leaf of the main tree
and nine on the gated nets of two counter members of group 2, whose ICGx5
stand at the strip's east end beside local 6's fence. No pin of local 4's
and local 6's egress gates, which held every pin over the target in fabric
run 23, is over it in this run. The two worst are new: this run's tree put a BUFx8 (``clkbuf_13_10__f_clk``) in the east
margin beside tile 2, at (357.2, 58.9) um, to drive one leaf buffer below
the tile, at (334.6, 6.2) um, and one above it, at (331.6, 113.7) um. The
router laid 197 um of wire for it, 159 um of that on M7 over and beside the
tile, where the tree stage's estimate had read 53.4 ps. With a BUFx16f in
its place the routed net still read 95.2 ps, so the wire and not the
driver sets the slew. No change was made for it in this run.
