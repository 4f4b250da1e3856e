Fabric run 18: electrical repair before routing, ECO passes until closed
========================================================================

Fabric run 17 failed sign-off on one setup endpoint (-21.9 ps) and five
slews over 320 ps, all on nets that the ECO had laid again. The flow of that
run was rebuilt on a new machine from commit ``e76a05c`` at 8 threads, with
the same figures as before: detailed routing ended at +1.8 ps, the first ECO
pass at -49.0 ps after 926 s, and the second pass spent over 2,200 s in
detailed routing. CI of the same commit read -6.7 ps after the two passes,
and its fabric flow took 2,989 s.

Cause
-----

The ECO's first pass found 1,713 pins within 15% of the slew limit on the
routed database, with the case analysis lifted as sign-off does: scan enable
leaves of the counter bank and of the local-port units (up to 611 ps), scan
links from flop to flop, and long nets from tile outputs. The tree stage
repairs slew on the placement estimate, which does not see the detours round
the tiles, and it found none of them. A trial global route of the tree
stage's database, with the flow's setup repair, put 1,650 pins of 95 nets
over 272 ps and 648 pins over 320 ps.

The ECO mended them on the routed database with 66 stronger drivers and 127
group buffers. The incremental global route of the 295 changed nets then
left an overflow of 102 and took the wires of neighbouring nets off, and the
router laid some of those again far longer: a link of two buffers went from
43 to 192 um. The setup miss of fabric run 17 ran through the pin with its
worst slew: ``rebuffer3040``, a BUFx2, drove 40 fF to ``rebuffer3039``, which
its sign-off read at 365.8 ps.

Fixes
-----

* ``flow/fabric/electrical.tcl`` holds the net-by-net repair that the ECO
  used, and ``route.tcl`` runs it on global-route wires after the setup
  repair and before detailed routing. A net with more than 16 loads is
  split into groups, each with its own buffer. A net driven by a tile
  output or an input port gets a BUFx12f beside its driver. Any other net
  gets the strongest cell of its driver's kind and flavour. A net of few
  loads that still misses gets a BUFx12f repeater halfway between its
  driver and its loads. A corner buffer may change its input net, but it
  keeps its place and its cell.
* The ECO runs passes until one is closed, at most four. A pass is closed
  when the router leaves no violation, setup and hold meet at SS and FF,
  and no pin is over 300 ps with the case analysis lifted. The 20 ps below
  the limit cover the gap between the flow's extraction and sign-off's
  (408 against 424 ps on one pin). The last pass is copied to ``5_eco``.

Trials
------

All trials started from the tree stage of the rebuilt flow, at 8 threads
unless stated.

==========================================================  ===============  =================================================
Trial                                                       Flow's result    Sign-off's slack and electrical checks
==========================================================  ===============  =================================================
1: repair before routing, two ECO passes                    +24.3 ps setup,  setup +23.8 ps, hold +3.0 ps; 2 pins over 320 ps,
                                                            +5.2 ps hold     ``rebuffer909/A`` at 423.8 ps
2: 1, with the strongest clock gate before the tree         hold -11.7 ps    not run (stopped at global route, hold -24.5 ps
                                                            at FF after the  at FF)
                                                            tree
3: 1, with the strongest clock gate in the first ECO pass   DPL-0036         not run
4: 1, with ECO passes until one is closed                   +27.8 ps setup,  setup +23.8 ps, hold +3.0 ps, no slew over the
                                                            +5.2 ps hold     limit (both failed only on their pending rows)
5: 3, with cells within 4 um of each gate free (4 threads)  DPL-0036         not run
==========================================================  ===============  =================================================

In trial 1, global-route wires put 95 nets within 15% of the limit. The
repair gave 44 drivers a stronger cell and inserted 3 buffers beside tile
outputs, 150 group buffers and 6 repeaters, and detailed routing took
1,031 s to -3.5 ps. Without the repeaters it had taken 812 s to +2.5 ps, and
its two ECO passes ended at +25.6 ps. The first ECO pass changed
165 cells where fabric run 17's changed 299, and it read -86.1 ps: a tile
output net was laid again from 83 to 267 um. The second pass mended that
net and ended at +24.3 ps in 177 s, but it laid ``net910``, from
``rebuffer910`` to ``rebuffer909``, again from 45 to 196 um. So trial 4
runs passes until one is closed. Its passes took 378, 150 and 44 s, and the
third was closed: no router violation, +27.8 ps setup, +5.2 ps hold and no
pin over 300 ps. On that layout flat timing passed (+25.6 ps setup at SS,
+5.2 ps hold at FF) and the clock-tree slew check found 23 pins over 60 ps,
worst 70.2 ps. The floorplan check was run on its placed layout only, where
every bank cell stands in the strip.

All 23 clock pins over the target sit on the gated nets of three clock
gates: local 4's and local 6's egress stages and one counter member. Each
gate is an ICGx5, and the worst drives eight leaf buffers over 77 um, with
63.8 ps at its own output. With the routed wires kept, ICGx8DC in its place
read 41 to 50 ps at those pins. Taken before the tree (trial 2), the
stronger gates changed the tree's balance. The registers of local 3's port
were clocked 55 ps after local 5's ingress stage, and hold missed on the scan
links between them. On the routed database (trials 3 and 5), 77 and 79 of
the 85 gates found no legal site of their new width (2.59 um against
1.19 um). None of the three was kept, and the miss stays listed in
``signoff/pending``.

Whole run
---------

``make signoff`` ran in a clean clone of commit ``0db49a2`` at 8 threads.
The clone had no ``../shared`` beside it, so the tile's whole run (tile run
13, ``SIGNOFF PASS cnoc_tile: 26 passed``) found no lock to compare. The
make run was then stopped, the folder was put beside the clone, the clone
was moved to commit ``e57d341`` (the pending list alone changed), and the
rest of the ``signoff`` target was started by hand with its own commands:
``signoff run signoff/cnoc_tile.toml --only lock`` with its own ``--out``,
the top's whole ``signoff run signoff/cnoc_fabric.toml --record``, and the
project's own checks. The flow gave the layout of trial 4, closed in its
third ECO pass (383, 123 and 39 s). The fabric flow took 1,633 s from
synthesis to GDS, where CI's fabric flow of fabric run 17 took 2,989 s.

The top's whole run gave the following lines::

    PASS  electrical   13 of 13 items passed, 1252 s
    PASS  slack        42 of 42 items passed, 1263 s
    PASS  power        4 of 4 items passed, 1363 s
    PASS  lvs          7 of 7 items passed, 1840 s
    PASS  ir           2 of 2 items passed, 3298 s
    PASS  routing      6 of 6 items passed, 3547 s
    PASS  drc          3 of 3 items passed, 4398 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS cnoc_fabric: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels are signed off for the first time. The figures against fabric
run 17 are listed in the following table.

================================  ===============  ===============
Figure                            Fabric run 17    Fabric run 18
================================  ===============  ===============
Setup slack, func SS (ps)         -21.9            +23.8
Hold slack, FF (ps)               +2.2             +3.0
Worst slew at SS (ps)             365.8 (5 over)   298.2
VDD drop (%)                      1.60 (11.2 mV)   1.59 (11.1 mV)
VSS rise (%)                      1.47 (10.3 mV)   1.46 (10.2 mV)
Top's placed instances            46,116           46,175
Top's power at the virus (mW)     44.2             44.3
Power at the virus, TT (mW)       244.8            244.8
Flat timing, func SS setup (ps)   -6.8             +25.6
================================  ===============  ===============

The project's own checks of the ``signoff`` target gave the following
results. Scan shift through all 37 chains of the top and 4 of the tile, the
four-state reset checks on RTL and netlists of both levels, the Vt shares
(1.5% SLVT on the top's final layout, 8.1% on the tile's), the tile's
floorplan and clock slew, and flat timing passed. Flat timing read +25.6 ps
setup at func SS and +5.2 ps hold at FF, with shift at +231.3 and +5.2 ps.
The drop of every tile copy under its own replay of the virus was 0.366 to
0.425% on VDD and 0.334 to 0.343% on VSS, within the tile's 0.7%. Two checks failed and stay listed in ``signoff/pending``. The top's
clock-tree slew is over 60 ps at 23 of 9,591 pins (worst 70.2 ps). The
final-layout floorplan check finds 2 of the 3,356 bank and APB cells outside
the strip, the same two as in fabric run 17. Trial 4 had been judged on its
placed layout alone, where every bank cell stands inside, and its pending
row had been removed in error; it was listed again after the run.
