Tile run 10: whole sign-off after the credit fix, band and grid
===============================================================

The tile was rebuilt from its RTL with the credit fix of bench run 01, the
pin-access band of tile run 09 and the grid of tile run 08 (trial B), and
taken through a whole sign-off. The flow gave +20.2 ps of setup at SS and
+9.7 ps of hold at FF, with no router violation. The own checks of the band,
of the abstract against the GDS and of the floorplan and Vt targets on the
final layout passed.

``signoff run signoff/cnoc_tile.toml -j 6 --out build/signoff/cnoc_tile``
ran every check in 1,118 s and gave::

    PASS  mutants      2 of 2 items passed, 863 s
    PASS  ir           2 of 2 items passed, 916 s
    SIGNOFF PASS cnoc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The main figures against tile run 07 are listed in the following table.

==============================  ===========  ===========
Figure                          Run 07       Run 10
==============================  ===========  ===========
Setup slack, func SS (ps)       +27.4        +32.0
Hold slack, func FF (ps)        +9.4         +7.1
Skew at the port registers      n/a          6.2 ps
Router violations               0            0
Power, router workload (mW)     25.2         25.1
Worst drop VDD (%)              0.584        0.483 (3.38 mV)
Worst rise VSS (%)              0.682        0.413 (2.89 mV)
Line coverage (%)               100          100
Branch coverage (%)             99.05        99.15
Mutants caught, all             29 of 30     29 of 30
Mutants caught, control         19 of 20     20 of 20
Placed instances                40,753       41,149
Verdict                         PASS         PASS
==============================  ===========  ===========

Mutant 94 (the route table's reset held for the Y- role register) is now
caught by the ``directed`` run, which moves the strap pins after reset. The
survivor is mutant 23, in the switch allocator's held-credit request of
input VC 0 of ring0. Traced through the mutated netlist, it forces the
credit term of output port 0, which is ring0 itself, so it acts only when
that input holds an output VC of its own port. That is a U-turn, which the
routing rules of the specification (section 3.2) never produce on a ring
channel: an X arrival has its own port unproductive, and a Y hop is the
last one. A probe over all 11 router runs counted no input VC holding its
own port, and the exact mutation passes all 11, so it stays a survivor with
this reason. A first reading of it as a held VC 1 that ignores its credit
was wrong; that fault is caught by the ``directed`` run (the sink reports a
flit on VC 1 without a credit), and it is kept as a bad-input case of
``make sim-tile-cases``.

Each copy's drop comes from a tile power and ir run on the router bench's
replay of that copy's pins in the fabric virus (``make tile-ir-copies``),
which matches the copy's outputs in every one of 3,603 cycles. The figures
before (on the layout of tile run 07) and after are listed in the following
table.

=======  ==========  ==============  ==============  ==============  ==============
Copy     Power (mW)  VDD (%) before  VDD (%) after   VSS (%) before  VSS (%) after
=======  ==========  ==============  ==============  ==============  ==============
u_tile0  18.92       0.532           0.373           0.515           0.337
u_tile1  19.23       0.528           0.376           0.509           0.337
u_tile2  19.03       0.536           0.382           0.524           0.343
u_tile3  18.71       0.606           0.421           0.630           0.334
u_tile4  19.51       0.530           0.376           0.520           0.337
u_tile5  19.34       0.521           0.379           0.514           0.336
u_tile6  18.89       0.531           0.366           0.519           0.342
u_tile7  19.04       0.610           0.425           0.632           0.336
=======  ==========  ==============  ==============  ==============  ==============

The copies draw less than the router workload (18.7 to 19.5 mW against
25.1 mW), because the workload run drives all five ports at the rates that
the busiest copy sees. A copy's window is the first 3,000 cycles of the
fabric virus window, not the whole window.

Not run on this layout: drc beyond the 36 of 121 windows that the deck
sampled (24,537 markers in 10 rules that stock blocks break too were not
judged).
