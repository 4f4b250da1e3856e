Tile run 04: clock tree and repair at SS and FF
===============================================

The placed tile of run 03 was taken through ``make tile-cts``. The clock
pin sits on the south edge, 10 um from the west corner, so the tree runs
from a BUFx16f root through a trunk across the die to LVT leaf buffers of at
most 24 sinks within 24 um. The tree was built to a clock-path slew of
60 ps at SS, which the tree builder turned into an aim of 46.2 ps at the
register pins. The netlist holds 75 entry clock gates (one per FIFO entry of
the five input ports, three VCs and five entries), each with its own leaf
buffers. The tree builder reported::

    [INFO CTS-0100]  Leaf buffers 794
    [INFO CTS-0102]  Path depth 6 - 6
    [INFO CTS-0901]  Latency 220.0 - 229.4 ps, skew 9.4 ps, largest slew at a register 45.9 ps, wire 33664 um

The 831 clock buffers spread evenly over the die (9 to 51 in every 20.5 um
square of a 5 x 5 grid of the final layout), with the fewest in the middle
column, where the crossbar lies.

Trunk rule
----------

The 113 trunk nets (clock nets whose loads are all tree buffers) first got
a non-default rule of double width and double spacing on M4 to M6. The
router could not draw it::

    [WARNING DRT-9919] 7769.4 um of wire of 112 nets could not keep their non-default rule away from pins and are written as taper.
    [WARNING DRT-9973] Wires of wide rules on M4 M5 M6 keep the least width and are written as taper, [...] or the layer's table of widths lacks theirs.

The width tables of M4 and M5 (0.024, then 0.12 um) and of M6 (0.032, then
0.16 um) have no entry at twice the least width. The rule now gives double
spacing alone, and 47 um of trunk wire (pin access) is left as taper.

Repair
------

The constraints were read again with the tree built, so that the port
budgets count from the mean clock arrival at the registers, and setup and
hold were repaired with both corners loaded, with 10 ps of setup and 15 ps
of hold in hand. The following table compares the tile before and after the
stage, with placement parasitics.

==========================  ===================  ==================
Figure                      Run 03 (ideal, SS)   Run 04 (tree)
==========================  ===================  ==================
Worst setup slack SS (ps)   +12.9                +25.1
Worst hold slack SS (ps)    +4.4                 +20.5
Worst hold slack FF (ps)    n/a                  +12.1
Hold endpoints repaired     n/a                  7,833
Cell area (um2)             6,516                7,223
Utilization (%)             64.7                 72.1
==========================  ===================  ==================

Hold repair stopped at its buffer cap with 6,672 buffers, all endpoints met
but not all of them by the 15 ps asked (``RSZ-0064``). The scan hops take
most of them: in the final tile 6,683 of the 8,720 hold buffers drive a
scan input (SI) and 1,305 drive another hold buffer. A chain hop from QN to
SI of the next flop has no logic between, and the 10 ps hold uncertainty
alone exceeds the clock-to-output time of the fast corner.

Scan enable tree
----------------

The first sign-off run of slack and electrical checks on the routed tile
(``build/signoff_tile_se1``) failed on slew in both modes::

    fail slew/func/SS: 28 pins over; worst rebuffer468/A 0.3605 ns (at most 0.32)

The pins lie on the buffer tree of ``scan_en`` that placement had built, an
INVx1 driving eleven INVx4. Both modes hold ``scan_en`` and ``test_mode``
constant, so the flow's timer carried no slew on the tree and repair left it
alone. The stage now lifts the case analysis for electrical repair only, with
a 10% slew margin, and sets it again. The second run
(``build/signoff_tile_se2``) passed electrical with 13 of 13 items.

Not checked here: the clock-pin slew at the typical corner, which only the
sign-off check of clocks reads, and the hold margin of 15 ps at every
endpoint. The constraints set no clock-path transition limit, so no
measurement script of the project's own applies.
