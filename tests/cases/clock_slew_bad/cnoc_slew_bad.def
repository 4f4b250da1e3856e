# ============================================================================
# cnoc_slew_bad.def : clock gate and a slow leaf buffer
# ============================================================================
# Written by hand for clock_slew. The leaf BUFx2 drives four register
# clock pins through the 12 fF that the parasitics give its net.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cnoc_slew_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 6 ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_leaf BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_reg0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - u_reg1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 3240 ) N ;
    - u_reg2 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 3240 ) N ;
    - u_reg3 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 3240 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_gate CLK ) + USE CLOCK ;
    - gated ( u_gate GCLK ) ( u_leaf A ) + USE CLOCK ;
    - leaf ( u_leaf Y ) ( u_reg0 CLK ) ( u_reg1 CLK ) ( u_reg2 CLK ) ( u_reg3 CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( u_gate ENA ) ( u_gate SE ) + USE SIGNAL ;
    - d ( PIN d ) ( u_reg0 D ) ( u_reg1 D ) ( u_reg2 D ) ( u_reg3 D ) + USE SIGNAL ;
END NETS
END DESIGN
