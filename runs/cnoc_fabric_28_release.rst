Fabric run 28: a driver on each side of a tile for the top's clock tree
=======================================================================

The top's clock-tree slew check (``make fabric-clock-slew``) read 12 of 9,495
pins over its 60 ps target at SS on the layout of fabric run 27, and its two
worst pins, 108.5 and 89.1 ps, were new in that run, where fabric run 23 had
read 18 pins and 70.6 ps at worst. Both are the inputs of leaf buffers on
one net, ``clknet_13_10__f_clk``: a BUFx8 that the tree builder had put in
the east margin beside tile 2 drove one leaf buffer below the tile and one
above it, and the router laid 197 um of wire for it, 159 um of it on M7.
The tree stage now gives every tree buffer whose loads stand on opposite
sides of a tile a driver on each side (commit ``e94fb99``). The whole run was
made as ``make signoff`` in a clean clone of that commit, with ``../shared``
beside it, at 8 threads. The tile did not change, and its whole run is tile
run 17.

Cause
-----

On the routed database of fabric run 27 the net read as follows, at SS on
the flow's extraction::

    clkbuf_13_10__f_clk/Y     BUFx8     out  slew  55.2 ps  arrival 479.0 ps
    clkbuf_leaf_156_clk/A     BUFx6f    in   slew 108.5 ps  arrival 511.9 ps  (334.6, 6.2) um
    clkbuf_leaf_157_clk/A     BUFx4     in   slew  89.2 ps  arrival 503.1 ps  (331.6, 113.7) um

The net held 26.6 fF and 2.73 kOhm of wire. Its feeding buffer, a BUFx6f,
stood beside it and drove nothing else. The two loads stand within the
tile's span, one below it and one above it, so that the buffer beside the
tile sent a branch of about 80 um round each corner. A stronger driver did
not mend it: with a BUFx16f in the BUFx8's place the net still read 95.2 ps.

A search of fabric run 27's tree for every net whose pins stand on opposite
sides of a tile, within its span, found four. Two of them have their loads
on opposite sides: ``clknet_13_10__f_clk`` across tile 2 and
``clknet_7_1_0_clk``, a BUFx12f of the upper tree whose two loads stand west
and east of tile 4 and read 52.0 and 32.8 ps. In the other two one side
holds the driver alone: ``clknet_12_8__f_clk``, a BUFx12f with three loads
beside it south of tile 1 and one north of it (44.6 ps), and
``clknet_5_4_0_clk``, a BUFx12f north of tile 0 with its only load south of
it (42.6 ps).

Mend
----

After the tree is built, the tree stage splits each clock net driven by a
tree buffer whose loads stand on opposite sides of a tile, within its span.
The loads are split at the tile's middle line. The buffer keeps the group
nearer to it, and a copy of the buffer, of the same cell and fed from the
same net, takes the other. Each of the two then stands halfway between the
buffer's place and the centre of its loads, or just beside the tile where
halfway falls on it. Where that is further than 20 um from halfway, the net
is left whole, since the crossing would only move to the feeding net. The
copy adds no level to the tree. A net with a load on a tile's pin is not
split. The stage logged::

    cts: 2 tree nets across a tile given a driver on each side
    cts:   clknet_7_1_0_clk (BUFx12f_ASAP7_75t_L, 2 loads, across u_tile4) at (103.0, 226.4): 1 loads stay with it at (118.7, 226.9), 1 go to clksplit11436 at (62.8, 226.9)
    cts:   clknet_13_10__f_clk (BUFx8_ASAP7_75t_L, 2 loads, across u_tile2) at (356.7, 59.3): 1 loads stay with it at (356.9, 32.8), 1 go to clksplit11437 at (356.9, 86.5)
    cts: 1 tree nets across a tile left whole
    cts:   clknet_12_8__f_clk (BUFx12f_ASAP7_75t_L, 4 loads, across u_tile1) at (188.4, 8.0): halfway to the loads lies 50.9 um inside the tile

The routed slews of the same loads, at SS on the flow's extraction, are
listed in the following table.

==================================  ==========================  =============  =============
Load pin                            Net in fabric run 28        Fabric run 27  Fabric run 28
==================================  ==========================  =============  =============
``clkbuf_leaf_156_clk/A``           ``clknet_13_10__f_clk``     108.5 ps       22.8 ps
``clkbuf_leaf_157_clk/A``           ``clknet_split11406``       89.2 ps        31.9 ps
``clkbuf_13_10__f_clk/A``           ``clknet_12_9_0_clk``       7.6 ps         33.0 ps
``clksplit11437/A``                 ``clknet_12_9_0_clk``       n/a            33.1 ps
``clkbuf_8_1_0_clk/A``              ``clknet_split11405``       52.0 ps        38.2 ps
``clkbuf_8_2_0_clk/A``              ``clknet_7_1_0_clk``        32.8 ps        10.7 ps
``clksplit11436/A``                 ``clknet_6_1__f_clk``       n/a            50.2 ps
``clkbuf_leaf_108_clk/A``           ``clknet_12_8__f_clk``      44.6 ps        44.2 ps
==================================  ==========================  =============  =============

The clock at ``clkbuf_leaf_156_clk/A`` now arrives at 493.6 ps, 18.3 ps
earlier than in fabric run 27. With the same placement, the tree stage's
estimate read +20.6 ps setup at SS, where fabric run 27 read -2.7 ps, and put
1,371 hold buffers in front of registers fed from input ports (1,318 in
fabric run 27). At global routing the route stage's repair mended 11 setup
endpoints by sizing alone, where fabric run 27's had inserted 2,452 buffers,
so the top holds 3,398 fewer instances. Detailed routing ended with no
violation in 291 s. The ECO stage gave 17 leaf buffers of early port
registers (25.0 to 37.2 ps early) the regular-Vt cell of their size, added
48 hold buffers, and closed in one pass of 29 s with +65.3 ps setup at SS and +4.5 ps hold at FF.

Whole run
---------

The flow in the clean clone built the same final layout as the working
tree's run of the same commit, byte for byte: synthesis 39 s, placement
46 s, the tree stage 57 s, the route stage 318 s and one ECO pass of 29 s,
at 8 threads. The tile's whole run is tile run 17 (``SIGNOFF PASS cnoc_tile:
27 passed``). The top's whole run gave the following lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 85 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  equiv        6 of 6 items passed, 120 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    7 of 7 items passed, 216 s
    PASS  bench        14 of 14 items passed, 228 s
    PASS  placement    4 of 4 items passed, 254 s
    PASS  rtl          6 of 6 items passed, 262 s
    PASS  coverage     3 of 3 items passed, 294 s
    PASS  gatesim      20 of 20 items passed, 518 s
    PASS  grid         7 of 7 items passed, 669 s
    PASS  mutants      2 of 2 items passed, 1190 s
    PASS  macros       7 of 7 items passed, 1266 s
    PASS  power        4 of 4 items passed, 1297 s
    PASS  electrical   13 of 13 items passed, 1633 s
    PASS  parasitics   3 of 3 items passed, 1634 s
    PASS  corners      11 of 11 items passed, 1635 s
    PASS  slack        42 of 42 items passed, 1636 s
    PASS  lvs          7 of 7 items passed, 1917 s
    PASS  clocks       16 of 16 items passed, 2646 s
    PASS  exceptions   3 of 3 items passed, 2647 s
    PASS  constrained  19 of 19 items passed, 2647 s
    PASS  sdc          21 of 21 items passed, 2650 s
    PASS  ir           2 of 2 items passed, 2837 s
    PASS  routing      6 of 6 items passed, 3381 s
    PASS  drc          3 of 3 items passed, 4007 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       30 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cnoc_fabric: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures against fabric run 27 (release 1.2) are listed in the following
table.

=================================  ===============  ===============
Figure                             Fabric run 27    Fabric run 28
=================================  ===============  ===============
Setup slack, func SS (ps)          +37.1            +69.3
Hold slack, FF (ps)                +1.1             +1.0
Worst slew at SS (ps)              254.7            263.0
VDD drop (%)                       1.39 (9.7 mV)    1.38 (9.65 mV)
VSS rise (%)                       1.43 (10.0 mV)   1.42 (9.97 mV)
Skew at port registers (ps)        30.8             32.3
Top's placed instances             48,224           44,826
Cell area of the top (um2)         6,681            6,393
Power at the virus, TT (mW)        246.2            244.5
Tree pins over 60 ps, SS           12 (108.5 ps)    3 (61.8 ps)
=================================  ===============  ===============

The worst VDD drop is at (194.5, 362.6) um, in the north margin above the
tile at site (1,2), and the worst VSS rise at (356.1, 237.1) um, at a leaf
clock buffer in the east margin at the strip's lower edge, as in fabric run
27. The skew at port registers is 30.0 ps at SS and 32.3 ps at FF, against
37.0 ps. Power at the virus is 244.5 mW, of which the top's own cells take
43.9 mW beside the eight tiles' 25.07 mW each. With the eight tile copies
the fabric holds 374,018 placed instances. Coverage is 99.67% of lines and
98.68% of branches. Mutants: 26 of 30 and 19 of 20 caught, the same
survivors as in fabric run 27 (fabric mutants 0, 5, 12, 27 and 109).

The project's own checks of the ``signoff`` target gave the following
results. Scan shift through all 37 chains of the top and 4 of the tile, the
four-state reset checks on RTL and netlists of both levels, the Vt shares
(3.7% SLVT on the top's final layout, 8.1% on the tile's), the floorplan
checks of both levels on their placed and final layouts (widest plain
channel 11.88 um), the tile's clock slew (49.8 ps) and flat timing passed.
Flat timing read +26.2 ps setup at func SS and +4.5 ps hold at FF, with
shift at +217.5 and +4.5 ps. The drop of every tile copy under its own
replay of the virus was 0.366 to 0.425% on VDD and 0.334 to 0.343% on VSS,
within the tile's 0.7%. The top's clock-tree slew check failed at 3 of
9,499 pins at SS in both modes (61.8, 61.5 and 60.6 ps), and passed at FF
(worst 49.8 ps); so the ``signoff`` target ended with an error after both
whole runs had passed. The make call took 134 minutes.

A whole CI run of commit ``e94fb99``, in a clean clone with an empty home on
an otherwise idle machine, passed all 19 steps in 1,892 s. The simulator
benches' lane ended last; the fabric flow's lane took 754 s and the fabric
function checks 1,058 s.

Open
----

The three pins over the target are the inputs of leaf buffers
``clkbuf_leaf_4__13981_``, ``clkbuf_leaf_3__13981_`` and
``clkbuf_leaf_0__13981_`` on the gated net of counter group 2 member 1, whose
ICGx5 stands at the strip's east end beside local 6's fence. The tree stage
logged that gate over its aim with the strongest single-width gate (52.9 ps
on the placement estimate), and in fabric run 27 its net already read over
the target. The next pins read 59.9 ps (``clkbuf_leaf_5_clk/A``, a leaf of
the main tree) and 59.7 ps, within 0.4 ps of the target. No step was added
for that gate in this run. Hold at FF has 1.0 ps of margin at sign-off.
