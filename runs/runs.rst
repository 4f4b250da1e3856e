Runs
====

Every run that decided something is listed in the following table, with its
record in this folder. Timing is at SS with ideal clocks before the clock
tree. Overflow is in gcell tracks of global routing (a trial route where the
run stops before routing), and area is the cell area of the level's own
cells, taps and fill aside.

=================================  =====================  ========  =========  =========  ========  =====  ==========
Run                                Stage reached          WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC    Area (um2)
=================================  =====================  ========  =========  =========  ========  =====  ==========
cnoc_fabric_01_sites               site table             n/a       n/a        n/a        n/a       n/a    n/a
cnoc_fabric_02_place_standin       placement (stand-in)   -26.5     -352       +6.4       81,934    n/a    4,436
cnoc_fabric_03_place               placement              -263.7    -17,792    +5.2       29,547    n/a    5,129
cnoc_tile_02_synthesis             synthesis              n/a       n/a        n/a        n/a       n/a    5,311
cnoc_tile_03_place                 placement              +12.9     0.0        +4.4       0         n/a    6,516
=================================  =====================  ========  =========  =========  ========  =====  ==========
