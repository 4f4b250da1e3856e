Fabric run 01: site orientations, straps and outline
=====================================================

The site script (``tclsh flow/fabric/sites.tcl``) searched all 4^8
orientation sets of the eight tile copies over the pin frame of the tile
(``ring0`` north edge west half, ``ring1`` north edge east half, ``ring2``
east, ``ring3`` west, local port south). For every set it counted the links
whose pins face across one channel and the local ports that face the
outline. Among the sets with the most of both, it assigned the remaining
ring roles to shorten the links, and picked the set with the shortest total
pin-to-pin length. It took 38 s, and a second run gave the same two files.

The chosen orientations and straps are listed in the following table, as
the script prints them.

======  =====  ======  ===========  ===========  ===========  ===========  =======
Router  Site   Orient  ring0        ring1        ring2        ring3        Local
======  =====  ======  ===========  ===========  ===========  ===========  =======
0       (0,0)  N       Y+ faces     Y- faces     X+ faces     X- stretched outline
1       (1,0)  N       Y+ faces     Y- faces     X+ faces     X- faces     outline
2       (2,0)  N       Y+ faces     Y- faces     X+ stretched X- faces     outline
3       (1,2)  FS      X+ stretched Y- detour    X- stretched Y+ faces     outline
4       (0,1)  FS      Y- faces     Y+ faces     X+ faces     X- detour    channel
5       (1,1)  FS      Y- faces     Y+ faces     X+ faces     X- faces     channel
6       (2,1)  FS      Y- faces     Y+ faces     X+ stretched X- faces     channel
7       (0,2)  FS      X- stretched Y+ detour    Y- faces     X+ detour    outline
======  =====  ======  ===========  ===========  ===========  ===========  =======

Eleven of the 16 links face across one channel, the most that mirrored
copies allow: the four X links within rows 0 and 1 face whatever the
orientation, the three stacked Y pairs face only with row 0 in N or FN and
row 1 in FS or S, and the Y pair of row 2 lies side by side with one port
on each facing edge. The link between routers 7 and 4 and the second Y link
of row 2 detour, and the three X links 2-3, 3-0 and 6-7 are stretched. Five
local ports face the outline. Compared with the first hand-written package,
routers 3 and 7 changed from N to FS, which turns their local ports to the
north outline and lets one Y link of row 2 face, so ``RING_DIR`` and
``STRETCHED`` of routers 3 and 7 changed.

The outline follows from the tile size of the table (105 x 105 um, the
planned size) on the placement grid, as the script prints it:

::

    die: 354.996 x 355.050 um, notch from (245.052, 245.160)
    channels: 11.964 um between columns, 11.910 um between rows

Margins are 8.046 um (west), 8.022 um (east), 8.100 um (south) and 8.130 um
(north), and the strip along the notch edges is 15.04 um beside site (1,2)
and 15.15 um above site (2,1). The floorplan stage stops when the tile
abstract differs from the size in the table, so the outline must be
regenerated once the placed tile exists.

Not checked here: whether the channel between rows 1 and 2 and the margins
that carry a detour can be routed. Run 02 gives a first global-route figure.
