Fabric run 07: tile origins on the track grid, first routed top
===============================================================

The site table was put on a grid that holds both the placement sites and
the M4 and M5 tracks, and the top was placed, given its clock tree and
routed again with ``make fabric-route``. Six attempts (07a to 07f) stopped
at global or detailed routing, each for a cause found in its reports, and
the seventh (07g) routed with no violation.

Cause
-----

Run 06 reached detailed routing only after moving every tile by up to 18 nm
onto the top's tracks, which broke the site table and the M7 crossings of
five copies. The site table now takes tile origins on a 0.432 x 2.160 um
grid, the common multiple of the sites (0.054 x 0.270 um) and the 0.048 um
track pitch. Because the tile edge is 0.024 um plus a whole number of track
pitches, mirrored copies also keep their pins on the tracks. Both tile
pitches become 114.480 um, the channels 11.880 um, the M7 strap pitch
12.720 um, and the tile's feed points were written again from it.

On that floorplan (07a), global routing had no overflow but setup missed by
68.7 ps on link 6-7 at router 7, and repair on global routes could not mend
it. Router 7's X- pins are on its south edge while the link turns west round
the tile, so the tile drove 39 fF straight across the margin::

    1   39.3  277.7  422.9  728.5 ^ u_tile7/ring0_out_data[109] (cnoc_tile)
    1   17.9  123.0  172.6  901.1 ^ max_length10377/Y (BUFx2_ASAP7_75t_L)
                             -68.7   slack (VIOLATED)

A corner in the channel below those pins (07b) cut the tile's delay to 361
ps, but the 210 um run along the north margin then carried weak repair
buffers (-32.4 ps after the tree), and 9 gcell edges overflowed where the
channel between rows 1 and 2 meets the strip. A corner halfway along the
north margin and a 15 um extension of the soft blockage at that mouth
cleared both. A corner west of router 7 (07c) pushed 300 wires through the
channels and overflowed 422 tracks, and was dropped (07d, 288 tracks).

The overflow of 07d sat at the corner of router 5, where link 0-3 reaches
the south edge of router 3 from its station two rows below. Repair had
legalized the buffers of that vertical run beside router 5, so the wires
turned into the crowded channel crossing. A corner below router 3's pins
(07e) routed globally with no overflow and met timing after repair
(+34.6 ps), but detailed routing left 308 violations in the strip's
horizontal leg, where the counter bank's logic filled half of the rows
under link 6-7 and local 6. One free site beside every bank cell (07f) left
44, all under the M7 straps at x = 317.2 and 323.5 um, where link 6-7 and
the wires of local 6 crossed just above router 6. The east corner of link
6-7 was then kept above the lowest 12 um of the strip (07g).

Results
-------

The figures of each attempt are listed in the following table. Placement
setup is taken with ideal clocks, which leave out the insertion delay inside
the tiles, and the clock tree stage repairs it.

=======  ==============================  ========  =========  ===========  =========  ==========
Run      Change                          Place     Tree       Global       Overflow   Detailed
                                         (ps)      (ps)       route (ps)   (tracks)   route
=======  ==============================  ========  =========  ===========  =========  ==========
07a      origins on the track grid       +2.9      +21.2      -68.7        0          not run
07b      corner below router 7           +3.3      -32.4      n/a          9          not run
07c      blockage, west and north        -162.1    +9.3       n/a          422        not run
         corners
07d      west corner dropped             -4.4      +24.8      n/a          288        not run
07e      corner below router 3           +21.7     +23.7      +34.6        0          308
07f      padding of the bank cells       +19.7     +47.9      +17.6        0          44
07g      link 6-7 above local 6          -87.6     +22.2      +28.9        0          0
=======  ==============================  ========  =========  ===========  =========  ==========

Detailed routing of 07g took 803 s on 8 threads and ended with no
violation. Extracted timing of the routed top is -4.8 ps at SS on one
endpoint and +6.9 ps of hold at FF::

    1    6.5   39.9  388.7  660.4 ^ u_tile3/ring2_out_cong[7] (cnoc_tile)
    1   41.2  334.3  150.8  811.1 ^ rebuffer755/Y (BUFx2_ASAP7_75t_R)
                              -4.8   slack (VIOLATED)

The routed top also has 356 slew violations, 331 of them on the scan enable
pins of the counter bank (up to 478 ps against 320 ps), because the bank is
now spread over more of the strip and electrical repair runs on placement
estimates only. Both are mended by the repair stage on the routed database
that follows routing.

Not run or not met
------------------

Runs 07a to 07f were stopped at the stage named in the table, so they have
no routed timing. Each attempt placed the top anew, and overflow moved by
hundreds of tracks between attempts that changed only a few corners, so the
channels between rows are close to full wherever a stretched link and a
local route meet.
