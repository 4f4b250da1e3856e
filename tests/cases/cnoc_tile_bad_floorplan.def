# ============================================================================
# cnoc_tile_bad_floorplan.def : floorplan that breaks the tile targets
# ============================================================================
# Written by hand for check_floorplan. The die is not square, a flop has no
# scan twin, one scan flop sits in the core margin and lies on no chain, only
# one chain exists, ring0 has a pin on the south edge and loc_in_valid a pin
# on M7, and the cells fill far less than 62% of the core.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cnoc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20088 30024 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - chain_flop SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - margin_flop SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - gate ICGx2_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 5004 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 5196 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 5388 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 5580 0 ) N ;
    - ring0_in_valid + NET ring0_in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 7020 0 ) N ;
    - loc_in_valid + NET loc_in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -16 0 ) ( 16 84 ) + FIXED ( 9036 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M6 ( -10000 -144 ) ( 10000 144 ) + FIXED ( 10044 10000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + LAYER M6 ( -10000 -144 ) ( 10000 144 ) + FIXED ( 10044 20000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 7 ;
    - clk ( PIN clk ) ( plain_flop CLK ) ( chain_flop CLK ) ( margin_flop CLK ) ( gate CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_flop SE ) ( margin_flop SE ) ( gate SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_flop QN ) + USE SIGNAL ;
    - ring0_in_valid ( PIN ring0_in_valid ) ( plain_flop D ) ( chain_flop D ) + USE SIGNAL ;
    - loc_in_valid ( PIN loc_in_valid ) ( margin_flop D ) ( gate ENA ) + USE SIGNAL ;
    - unread ( plain_flop QN ) ( margin_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
