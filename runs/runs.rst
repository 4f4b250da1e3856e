Runs
====

Every run that decided something is listed in the following table, with its
record in this folder. Setup is at SS, with ideal clocks before the clock
tree and the propagated tree after it, and hold is the worse of SS and FF
from the clock tree on. Overflow is in gcell tracks of global routing (a
trial route where the run stops before routing), and area is the cell area
of the level's own cells, taps and fill aside.

============================  =====================  ========  ========  =========  ========  ===  ==========
Run                           Stage reached          WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)
============================  =====================  ========  ========  =========  ========  ===  ==========
cnoc_bench_01_acceptance      RTL benches            n/a       n/a       n/a        n/a       n/a  n/a
cnoc_fabric_01_sites          site table             n/a       n/a       n/a        n/a       n/a  n/a
cnoc_fabric_02_place_standin  placement (stand-in)   -26.5     -352      +6.4       81,934    n/a  4,436
cnoc_fabric_03_place          placement              -263.7    -17,792   +5.2       29,547    n/a  5,129
cnoc_fabric_04_congestion     placement              +35.1     0.0       +16.5      0         n/a  6,160
cnoc_fabric_05_cts            clock tree             +1.3      0.0       +10.0      226       n/a  6,665
cnoc_fabric_06_route          detailed route (fail)  -58.7     -1,128    +10.1      0         4    n/a
cnoc_fabric_07_route          detailed route         -4.8      n/a       +6.9       0         0    n/a
cnoc_fabric_08_signoff        sign-off (fail)        +33.0     0.0       +6.8       0         0    6,813
cnoc_fabric_09_abstract       global route (fail)    -176.9    -3,767    +16.7      39        n/a  n/a
cnoc_fabric_10_band           final                  -8.2      -8.2      +9.7       0         0    n/a
cnoc_fabric_11_grid           final (trial)          +10.6     0.0       +9.1       0         0    n/a
cnoc_fabric_12_release        sign-off (fail)        -7.2      -27.7     +4.4       9         0    6,764
cnoc_fabric_13_eco            sign-off               +0.5      0.0       +4.4       9         0    6,764
cnoc_fabric_14_grid           ECO (runs 14 to 16)    -29.0     -94.2     -2.0       0         23   n/a
cnoc_fabric_17_release        sign-off (fail)        -21.9     -21.9     +2.2       0         0    n/a
cnoc_fabric_18_release        sign-off (pass)        +23.8     0.0       +3.0       0         0    6,550
cnoc_fabric_19_trial          ECO (fail)             -325.8    -2,764    +3.3       0         4    n/a
cnoc_fabric_20_release        sign-off (pass)        +46.9     0.0       +3.1       0         0    6,625
cnoc_fabric_21_trial          final (trial)          +17.8     0.0       +3.4       0         0    n/a
cnoc_fabric_22_trial          ECO (stopped)          -199.2    -2,084    +5.5       14        5    n/a
cnoc_fabric_23_release        sign-off (pass)        +47.9     0.0       +4.0       0         0    6,613
cnoc_fabric_24_trial          global route (stop)    -85.8     -436      +1.5       14        n/a  n/a
cnoc_fabric_25_trial          final (trial)          +13.9     0.0       +3.7       0         0    n/a
cnoc_fabric_26_trial          final (trial)          +10.0     0.0       +3.4       0         0    n/a
cnoc_fabric_27_release        sign-off (pass)        +37.1     0.0       +1.1       0         0    6,681
cnoc_fabric_28_release        sign-off (pass)        +69.3     0.0       +1.0       0         0    6,393
cnoc_tile_02_synthesis        synthesis              n/a       n/a       n/a        n/a       n/a  5,311
cnoc_tile_03_place            placement              +12.9     0.0       +4.4       0         n/a  6,516
cnoc_tile_04_cts              clock tree             +25.1     0.0       +12.1      n/a       n/a  7,223
cnoc_tile_05_route            detailed route         +24.7     0.0       +10.3      0         0    7,403
cnoc_tile_06_signoff          sign-off (fail)        +27.4     0.0       +9.4       0         0    7,403
cnoc_tile_07_signoff          sign-off (pass)        +27.4     0.0       +9.4       0         0    7,403
cnoc_tile_08_grid             final (trials)         +32.4     0.0       +10.7      0         0    n/a
cnoc_tile_09_pin_band         final                  +24.6     0.0       +10.1      0         0    n/a
cnoc_tile_10_signoff          sign-off (pass)        +32.0     0.0       +7.1       0         0    7,419
cnoc_tile_12_signoff          sign-off (pass)        +32.0     0.0       +7.1       0         0    7,419
cnoc_tile_13_signoff          sign-off (pass)        +32.0     0.0       +7.1       0         0    7,419
cnoc_tile_14_signoff          sign-off (pass)        +32.0     0.0       +7.1       0         0    7,419
cnoc_tile_15_signoff          sign-off (pass)        +32.0     0.0       +7.1       0         0    7,419
cnoc_tile_16_signoff          sign-off (pass)        +32.0     0.0       +7.1       0         0    7,419
cnoc_tile_17_signoff          sign-off (pass)        +32.0     0.0       +7.1       0         0    7,419
============================  =====================  ========  ========  =========  ========  ===  ==========
