Fabric runs 14 to 16: top grid at the tiles' pins and in the margins
====================================================================

Fabric run 12 missed the top's drop share of 1.7% (11.9 mV) at 12.5 mV on
VDD and 13.9 mV on VSS. The current file of its ir check shows why VSS was
worse at every tile. The drop analysis puts a tile's current on each of its
M6 pins at the pin's centre, which is the tile's centre line. A VDD M7
strap stands on that line, but the nearest VSS strap was 6.36 um away, so
each VSS pin carried about 1 mA along 6.36 um of 0.288 um M6 on either side::

    M6,69.1320,30.2400,M6,75.4920,30.2400,8.627e-04
    M6,75.4920,30.2400,M6,81.8520,30.2400,1.133e-03

Each crossing of a pin with M7 held six V6 cuts (1.4 ohm), and the worst VDD
point lay in the south margin, 8.64 um high and 40 um from a VDD bump,
under local 0's unit.

Grid trials
-----------

The grid variants were tried on the routed layout of fabric run 12 with its
power grid removed and built again by ``pdn.tcl``, the instance powers of
that run's power check, its feed points, and the solver that sign-off uses,
each in about five minutes. With run 12's own grid this gave 12.55 mV on VDD
and 13.94 mV on VSS, the figures of its sign-off run. The trials are listed
in the following table (worst over all instances, tiles included).

===================================================================  ==========  ==========
Grid                                                                 VDD (mV)    VSS (mV)
===================================================================  ==========  ==========
Fabric run 12                                                        12.55       13.94
VSS straps 2.12 um either side of each tile's centre line (A)        12.55       12.07
A, V6 at 78 nm on every M6 and rail stack to M7                      10.77       10.86
V6 at 78 nm everywhere, no centre VSS straps                         10.77       13.24
VSS straps at 4.24 um from the line, V6 at 78 nm everywhere         10.77       10.99
A, V6 at 78 nm at M6 only, rail stacks at 0.34 um                    12.25       12.02
A, as above, M6 straps kept in the south margin                      10.80       12.02
A, as above, one M7 strap of each net inside the west and east edge  10.40       10.61
===================================================================  ==========  ==========

M7 straps of twice the width (1.088 um) left some cells without a supply
path (57 mV), and were dropped.

Routing
-------

Fabric run 14 (commit ``34f9852``) took the centre VSS straps and V6 at
78 nm everywhere. Its global route stopped at the gate with -68.1 ps, where
an INVx1 of local 6's ingress stage drove 13.7 fF. With the gate moved to 12%
of the period, fabric run 15 routed, but global routing overflowed 104 edges
at the channels' crossing beside router 5, and the routed timing was
-258.8 ps: the wires from tile 5's local pins ran 225 um for a distance of
25 um. At 78 nm the rails' stacks have M3 to M5 pads of 0.50 um in place of
0.37 um, which takes vertical tracks in every channel. Trials to global
route gave 81 overflowing edges with the centre straps and V6 at 78 nm at
the M6 crossings, 9 with the centre straps alone, and none with the last
grid of the table, which fabric run 16 (commit ``d78fc5c``) used.

Fabric run 16 routed with no violation at -29.0 ps, but the ECO placed 504
hold buffers in front of local 6's input registers in the strip beside
router 6's corner, and the router left 39 shorts there after three calls
and 23 after the marked nets were routed again. The tree stage now adds
those buffers before routing (1,317 in a trial at 6 threads), and the ECO
runs in two passes, because the first pass's new wires left a BUFx2 on
46 fF (-49.0 ps). Fabric run 17 is the release run with both.

Hold repair on global-route wires was dropped in fabric run 14. Those wires
put the local-port registers' clock up to 37 ps later than extraction did,
and in fabric run 12 that repair gave each local input path nine buffers
where about four were needed. Those paths then missed setup in flat timing.

Not run
-------

The grid trials are estimates on another routing of the same design and
were not repeated on the final layout; the sign-off run of fabric run 17
measures that layout. Fabric runs 14 to 16 reached no sign-off run.
