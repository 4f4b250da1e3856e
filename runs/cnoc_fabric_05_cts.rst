Fabric run 05: placement on new tile views, clock tree, global route
=====================================================================

The tile's abstract was rebuilt while run 04 ended, and the top was then
synthesized again (27,081 cells, 8,074 of them registers) and placed with
the settings of run 04. The clock tree stage (``make fabric-cts``) and the
routing stage (``make fabric-route``) were added to the flow and run on that
placement, with the tile's SS and FF views.

Cause
-----

The first placement on the new views missed setup by 1,692.9 ps, with 114
slew violations that repair left behind. The worst path ran from a counter
tap beside the tile at site (0,0) to its second copy in the strip:

::

    u_flit_counters.valid_q[40]$_DFF_P_/QN  320.00 1064.02 -744.02 (VIOLATED)
    _50127_/A                             320.00 1589.11 -1269.11 (VIOLATED)

The inverter on the tap's output had been put into the counter bank's fence,
because it drives nothing but the bank, so the tap drove it across the die.
Its wire belongs to the tap. Before that, a first clock tree on the run 04
placement had routed globally with 393 tracks of overflow, mostly on the
gcells along the east edge of
the tiles at sites (1,1) and (1,2), where link 2-3 turns up into the strip,
link 6-7 turns into the strip's vertical leg and the clock tree fans out
from the clock pin at the inner corner of the notch.

Fix
---

Placement keeps cells out of the band where the channel between rows 1 and
2 meets the strip (a soft blockage, because taps stand in it), which took
that overflow to 259 tracks. The fence logic of every group now also leaves
out an inverter or buffer driven by a register outside the group, so that
it is placed by its own wire. The results on the new views are listed in
the following table.

==============================  ========  ========  =========  ========
Stage                           WNS (ps)  TNS (ps)  Hold (ps)  Overflow
==============================  ========  ========  =========  ========
Placement, first try            -1,692.9  -4,838    +17.3      0
Placement, taps out of fences   +14.1     0.0       +17.1      0
Clock tree (setup SS, hold FF)  +1.3      0.0       +10.0      226
==============================  ========  ========  =========  ========

The clock tree stage reported:

::

    setup_worst_ps_SS       1.3
    setup_tns_ps_SS         0.0
    hold_worst_ps_SS       25.4
    hold_worst_ps_FF       10.0

The tree balances the tiles' clock pins, whose insertion delay the views
give (174 to 258 ps at SS), against the top's own registers. The skew
report shows the tiles' pins reached about 240 ps ahead of the top's
registers, as intended.

Not run or not met
------------------

The routing stage stopped in global routing, because the route overflows by
226 tracks after the clock tree, although the placed design routes without
overflow. About 150 of them lie along the east edge of the tiles at sites
(1,1) and (1,2) near the strip corner, and 47 on one new net across the tile
at site (2,0). Detailed routing, the final stage and the GDS merge with the
tiles were therefore not run, and the scripts for the final stage are
untested. After the clock tree, 3,093 clock pins exceed the 60 ps clock slew
limit of the tree, nearly all of them flit counter registers behind their
clock gates. Neither the floorplan check nor the early sign-off run was
repeated on this placement.
