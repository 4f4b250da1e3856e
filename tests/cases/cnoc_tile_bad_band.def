# ============================================================================
# cnoc_tile_bad_band.def : routed tile with metal in the pin band
# ============================================================================
# Written by hand for check_pin_band. Pin scan_in[0] on the south edge and
# pin rst_n on the west edge each have a straight stub, which the band
# allows. Net stray runs on M4 through the south band, drops a via onto M5
# there, and has a wire on M5 in the corridor of scan_in[0]: four shapes.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cnoc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20088 30024 ) ;
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 5004 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 10008 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL
      + ROUTED M5 ( 5004 0 ) ( 5004 2000 ) ;
    - rst_n ( PIN rst_n ) + USE SIGNAL
      + ROUTED M4 ( 0 10008 ) ( 3000 10008 ) ;
    - stray + USE SIGNAL
      + ROUTED M4 ( 1000 156 ) ( 3000 156 ) VIA45
      NEW M5 ( 5004 240 ) ( 5004 300 ) ;
END NETS
END DESIGN
