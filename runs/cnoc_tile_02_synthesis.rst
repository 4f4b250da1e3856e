Tile run 02: synthesis of the flow at both depths
=================================================

The released tile RTL was synthesized by ``make tile-synth`` (``tools/synth.tcl``)
with the functional constraints: 740.7 ps at SS, all three threshold
flavours, registers kept one for one in their RTL polarity, and the port
budgets of the constraints (467 ps on ring, local and reset ports, 150 ps on
the straps). Depth 4 was built the same way from a copy of the RTL in the
build folder with ``FIFO_DEPTH`` changed there. Both netlists were then taken
through the floorplan and placement stages.

The following table gives the counts. Synthesis figures are from FLOW-040,
placed figures from the placed DEF (logic cells, taps counted apart).

==========  ===========  =========  ==========  ===========  ======  ===========  ==========
FIFO_DEPTH  Synth cells  Registers  Area (um2)  Placed cells  Taps   Die (um)     SLVT (%)
==========  ===========  =========  ==========  ===========  ======  ===========  ==========
4           24,456       10,584     4,570       27,649        1,207  95.3 x 96.1  18.2
5           27,279       12,639     5,311       30,460        1,492  102.6 x 102.6  16.2
==========  ===========  =========  ==========  ===========  ======  ===========  ==========

The RTL sets ``FIFO_DEPTH`` to 5, which the specification already chose, and
the rest of the tile runs use that depth. Both counts stay well below the
planned 40,000 placed instances. The clock tree and timing repair are still
to come and will add cells, but not the 9,500 that the plan assumed.

Synthesis reported the clock met by its layout estimate::

    Note: [FLOW-040] 27279 cells, 12639 of them registers, area 5310.8; the clock of 741 ps is met with 3 ps to spare

In a first synthesis of an earlier state of the RTL, the timing report
(ideal clocks, no wires) put the strap paths worst, 139 ps late: the straps
feed the route table through about eight levels of logic under the 467 ps
link budget. They are tie cells in the top, so the constraints now give them
150 ps, a tie cell and its wire, and the path is still timed. The estimate of
the same run missed the clock by 11 ps on a register-to-port path, because
synthesis counts port delays from the clock pin and took the estimated tree
depth off the output paths, while the budgets count from the mean arrival at
the registers. The synthesis script therefore sets a zero network latency on
every clock. The following table gives the effect on that state of the RTL.

=========================================  ==============  ==================
Constraints                                FLOW-040 slack  Ideal worst slack
=========================================  ==============  ==================
467 ps on straps, tree latency estimated   -11 ps          -139 ps
150 ps on straps, zero network latency     +3 ps           -35 ps
=========================================  ==============  ==================

Not run: equivalence of either netlist to the RTL, and the SLVT share after
the clock tree and repair.
