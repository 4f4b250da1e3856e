Tile run 06: final tile and the first whole sign-off
====================================================

The routed tile of run 05 was filled, checked, extracted and streamed by
``make tile-final``, and its views were written by ``make tile-abstract``.
The final checks found no router DRC marker, no unplaced cell and no antenna
violation. Fill uses plain fillers of each threshold flavour, because decap
cells placed after routing can break spacing to wires. The GDS is the final
DEF streamed by KLayout with the kit's cell layouts, and the pin shapes
(datatype 251) are copied to the drawn metal of their layer, so that wires
of the top that end on a pin meet metal in the GDS.

``signoff run signoff/cnoc_tile.toml --out build/signoff_tile_full`` then
ran every check on that layout in 2,426 s. Of 34 checks, 27 passed, 6 had
nothing to judge, and one failed::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cnoc_tile: run once with --record, and commit it
    SIGNOFF FAIL cnoc_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The record check holds a run's main figures to the recorded ones, and no row
has been recorded yet. The following table gives the main figures of the
run.

==============================  ===========================
Figure                          Value
==============================  ===========================
Setup slack, func SS (ps)       +27.4
Hold slack, func FF (ps)        +9.4
Hold slack, func SS (ps)        +28.4
Setup slack, shift SS (ns)      +7.02
Clock latency SS (ps)           206
Clock skew (ps)                 13.6
Port skew (ps)                  6.7
Clock-pin slew TT (ps)          30.9
Router violations               0
DRC markers judged              0
Placed cells                    40,753
Cell area (um2)                 7,403
Utilization (%)                 73.9
Power, router workload (mW)     25.2
Static IR drop (%)              0.56
==============================  ===========================

The IR figure of this run is fed over the whole length of every M6 supply
pin, since the configuration names no feed points. The drop along M6 between
the fabric's M7 straps is therefore left out. ``make tile-power-sources``
writes the crossings of the M7 straps (pitch 12.732 um, a VDD strap on the
tile's centre line and VSS half a pitch away) with the M6 pins as feed
points, 133 for VDD and 144 for VSS. A run of the power and IR checks with
these points added to the configuration (``build/signoff_tile_fed``)
passed, with little to spare::

    PASS  ir           2 of 2 items passed, 540 s
            note: static, with ideal supplies: VDD at the 133 points of power.sources; VSS at the 144 points of power.sources

The following table compares the two ways of feeding the tile.

==========================  ==================  ===================
Figure                      Whole M6 pins       M7 crossings only
==========================  ==================  ===================
Worst drop, either (%)      0.56                0.683
Worst drop VDD (mV)         3.44                4.09
Worst rise VSS (mV)         3.93                4.78
Limit (%)                   0.7                 0.7
==========================  ==================  ===================

The worst VSS point lies at the south edge (73.1, 2.7 um), among the input
registers of the local port, and the worst VDD point at a clock buffer near
the north edge (69.6, 96.4 um). Both are outside the last M6 strap, where
current runs along the M1 and M2 rails.

Notes of the run that bear on later work:

* drc ran on 36 of the die's 121 windows, and 20,648 markers in 11 rules
  that stock blocks break too were not judged.
* routing held the trunk nets to the LEF's spacing, not to their
  double-spacing rule.
* mutants passed with four survivors (in the VC allocator, the switch
  allocator, route computation and the route table reset), which need
  better tests.
* equivalence and the RTL check compared with ``scan_en`` and
  ``test_mode`` at 0, and left out the scan outputs.

Not run: a whole sign-off with the tile's own feed points and with
``--record``, which the record check needs.
