Tile run 05: global and detailed route
======================================

The tile of run 04 was routed by ``make tile-route`` on M2 to M6, the clock
on M4 to M6. Global routing ended with no overflow after removing the first
routes' excess::

    [INFO GRT-9038] Overflow of the first routes: 248 tracks on 177 gcell edges, 177 edges short of tracks.
    M4              365530        148031           40.50%             0 /  0 /  0
    Total          1701477        524782           30.84%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (57.0, 51.3) (59.3, 53.6) um: 116% of what detailed routing can fill; 0.7% of the die is above 100%.

The tightest area lies at the centre of the die, over the crossbar. M4 is
the fullest layer at 40.5%. Timed on global-route parasitics, setup at SS
came out 17 ps worse than on the placement, because the crossbar and
allocator wires run longer than estimated. Repair on the global routes took
it back before detailed routing started. The stage refuses detailed routing
when setup at SS misses by more than 2% of the period or hold fails at
either corner.

Detailed routing reached zero violations in its sixth iteration (3,735,
1,120, 432, 182, 101, then 0) in 13 s on 8 threads. The kit's technology
LEF holds no antenna rules, so the antenna check finds nothing by
construction. The following table gives the timing through the stage.

==========================  ============  =============  =========
Figure                      Global route  After repair   Extracted
==========================  ============  =============  =========
Worst setup slack SS (ps)   +7.7          +19.2          +24.7
Worst hold slack SS (ps)    +19.7         +34.4          +32.4
Worst hold slack FF (ps)    +6.1          +15.0          +10.3
Router violations           n/a           n/a            0
Cell area (um2)             7,223         7,403          7,403
==========================  ============  =============  =========

Hold repair on the global routes added 2,048 buffers, most of them to bring
ends that already met up to the 15 ps margin. No repair on the routed,
extracted tile was needed.
