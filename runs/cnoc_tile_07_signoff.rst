Tile run 07: whole sign-off on the common site grid
==================================================

The tile of run 06 was rebuilt from a clean checkout by ``make handoff`` and
taken through a whole sign-off with its feed points at the crossings of the
top's M7 straps. The site table moved the tile origins onto a grid of
0.432 x 2.160 um, so that every tile pin lies on a track of the top, and the
straps now run at a pitch of 12.720 um. The tile's feed points were written
again for that pitch (133 for VDD, 144 for VSS). The tile's own layout is
the same as in run 06, since neither its RTL nor its flow changed.

``signoff run signoff/cnoc_tile.toml -j 6 --out build/signoff/cnoc_tile
--record`` ran every check in 1,196 s and gave::

    PASS  ir           2 of 2 items passed, 698 s
    PASS  constrained  19 of 19 items passed, 1195 s
    PASS  sdc          20 of 20 items passed, 1196 s
    SIGNOFF PASS cnoc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The record check wrote its 17 figures to ``runs/signoff.csv``, and they did
not differ from the rows already there. The following table gives the main
figures of the run against run 06.

==============================  ===========  ===========
Figure                          Run 06       Run 07
==============================  ===========  ===========
Setup slack, func SS (ps)       +27.4        +27.4
Hold slack, func FF (ps)        +9.4         +9.4
Hold slack, func SS (ps)        +28.4        +28.4
Setup slack, shift SS (ns)      +7.02        +7.02
Worst slew, SS (ps)             n/a          222 (limit 320)
Router violations               0            0
Power, router workload (mW)     25.2         25.2
Worst drop VDD (%)              0.49         0.584 (4.09 mV)
Worst rise VSS (%)              0.56         0.682 (4.77 mV)
Line coverage (%)               100          100
Branch coverage (%)             99.0         99.048
Mutants caught, all             n/a          29 of 30
Mutants caught, control         n/a          19 of 20
Verdict                         FAIL         PASS
==============================  ===========  ===========

The run 06 drop was fed over the whole length of every M6 supply pin. Run 07
feeds the tile at the M7 crossings alone, which leaves 0.018% of the 0.7%
share on VSS. The worst VSS point lies among the input registers of the
local port at the south edge (73.1, 2.7 um), and the worst VDD point at a
clock buffer near the north edge (69.6, 96.4 um).

Notes of the run:

* drc ran on 36 of the die's 121 windows, and 20,648 markers in 11 rules
  that stock blocks break too were not judged.
* The uncovered branch is the ``then`` branch at line 75 of the sideband
  unit.
* The surviving mutants are 23 (a stuck credit flag bit in the switch
  allocator) and 94 (the route table reset held active).
