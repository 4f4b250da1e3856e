Fabric run 04: congestion of the top, corridors and corner buffers
===================================================================

Run 03 left the top placed with 29,547 tracks of global-route overflow and
a worst setup slack of -263.7 ps at SS. This run found where the wires had
no room, changed the outline and the placement guides, and placed the top
again with ``make fabric-place`` on the routed tile's abstract
(102.6 x 102.6 um) and its SS view. The fabric RTL was being revised at the
same time, so the final placement below was synthesized from the working
copy of the RTL as it stood at the end of the run (27,895 cells, 8,074 of
them registers). The earlier trials in the table ran on intermediate copies.

Cause
-----

The congestion report of a global route of the run 03 placement was sorted
by floorplan region and by the tiles and units that each overflowing net
joins. Nearly all of the overflow was on horizontal tracks over tiles, where
the tile owns M1 to M6 and the top has no horizontal layer at all, and in
the channel between rows 1 and 2. The largest groups are listed in the
following table (one congestion iteration, as in run 03).

=================================  ========  ==================================================
Region, direction                  Overflow  Nets
=================================  ========  ==================================================
Over (1,1), horizontal             4,399     link 3-0 (46%), second stage of local 5 (18%)
Channel rows 1-2, column 1         3,873     link 7-3 (32%), local 5, link 6-7
Over (2,1), horizontal             3,789     local 6 (58%), link 6-7 (22%)
Over (1,2), horizontal             3,482     link 7-3 (50%), local 5 (19%)
Over (1,1), vertical               3,151     link 2-3 (75%)
=================================  ========  ==================================================

Two faults lay behind it. The channel between rows 1 and 2 holds about 560
horizontal tracks in global routing, and links 6-7 and 7-3 need 592 there
before local 4 and local 5 join, as the track budget had predicted. Second,
the repair buffers of the long nets (stretched links, local routes, the scan
enable) were put on the straight line between their pins, which for a
detoured route lies across a tile. A buffer of link 6-7, for example, sat in
the channel west of the tile at site (2,1) while the tile's pins face east,
so the wire between them crossed the tile. Widening corridors alone made
this worse, because the placer then spread the buffers further.

Fix
---

Link 6-7 now runs along the north margin and down over the tile at site
(0,2) on M7, which leaves the channel between rows 1 and 2 to link 7-3 and
local 4. Each half of a stretched link is cut at every corner of its route
by one buffer per wire, placed in the crossing of the two corridors and kept
from repair, so that every piece of wire runs along one corridor (1,480
buffers). Each station, with its own logic, is fenced at the middle of its
route, and the units and second stages of local ports 4, 5 and 6 are fenced
beside their pins. The fan-in logic and the output inverters of every fenced
group go into its fence, found from the netlist as for the counter bank. The
scan enable is held from buffering during global placement and is buffered
by repair from the placed loads. The margins and the strip were widened
(west and east 24 um, north 25 um, strip 36 um, south 8 um unchanged), and
the specification's floorplan section gives their derivation. The outline
is 379.836 x 364.770 um. Finally, the placement stage repairs setup after its
electrical repair, because the half links of up to 300 um were otherwise
driven through chains of the smallest buffers.

The placement stage now ends with a trial global route of the placed
design, and its summary reports the overflow. The final placement gave:

::

    setup_wns_ps     0.0
    setup_tns_ps     0.0
    setup_worst_ps   35.1
    hold_worst_ps    16.5
    overflow_tracks  0
    overflow_edges   0
    region       rows_um2  cells_um2    cells util_pct
    strip          8588.6     3026.0    19162     35.2
    channel       11560.0      876.0     5097      7.6
    margin        21106.0     2258.0    14843     10.7
    total         41254.5     6160.0    39102     14.9

Trials
------

Each row of the following table adds to the one above it. WNS is at SS with
ideal clocks. Overflow is in tracks of the trial global route, with one
congestion iteration in the first two rows and the default iterations after
that. Placement is not repeatable within about 100 ps from one synthesis of
the changing RTL to the next, so only the trend of the timing column counts.

============================================================  ========  ========  ========
Change                                                        WNS (ps)  TNS (ps)  Overflow
============================================================  ========  ========  ========
Run 03 placement, routed tile abstract                        n/a       n/a       36,472
Margins 15 um (south 8), strip 25 um, station fences          -171.8    -6,063    33,831
Fences for units 5 and 6, station 6-7 at the north strip end  -259.2    -8,559    62,822
Corner buffers (removed again by repair)                      -155.2    -8,088    66,144
Corner buffers kept from repair                               -255.4    -2,288    48,339
Fan-in logic fenced, north margin 25 um, local 3 pins moved   -92.2     -6,334    1,806
Strip 30 um                                                   -162.7    -1,458    804
Unit 5 and its second stage together                          -92.4     -731      651
Station 2-3 below the strip, east margin 20 um                -78.8     -360      546
Strip 36 um                                                   -93.8     -474      465
Scan enable held in placement, unit 4 fenced, west 20 um      -123.5    -1,215    76
West margin 24 um                                             -59.3     -813      19
Setup repair at placement                                     -13.9     -14       20
East margin 24 um                                             -14.0     -33       46
Final placement (same settings, RTL at the end of the run)    0.0       0.0       0
============================================================  ========  ========  ========

Not run or not met
------------------

The straps were not changed, so ``cnoc_site_pkg`` is the same as in run 01.
The site script still ranks orientations by facing links and length only,
and the corridor of each link is chosen in the placement settings. The last
rows of the trial table differ by a few tens of tracks from one placement to
the next, so a zero overflow is not yet a margin. The supply bump list for
sign-off is generated from the outline and must be regenerated
(``make fabric-bumps``) for the new outline. Neither the floorplan check nor
the early sign-off run was repeated on this placement.
