VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tfe_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 260172 353430 ) ;
TRACKS Y 16 DO 5520 STEP 64 LAYER M6 ;
COMPONENTS 8 ;
- u_slice4 tfe_slice + FIXED ( 60000 8640 ) N ;
- u_slice0 tfe_slice + FIXED ( 5400 195000 ) N ;
- u_slice1 tfe_slice + FIXED ( 145206 181440 ) N ;
- u_slice2 tfe_slice + PLACED ( 5400 8640 ) N ;
- u_slice3 tfe_slice + FIXED ( 145206 8640 ) FN ;
- u_inverter0 INVx1_ASAP7_75t_SL + PLACED ( 120000 100000 ) N ;
- u_inverter1 INVx1_ASAP7_75t_SL + PLACED ( 120000 110000 ) N ;
- u_inverter2 INVx1_ASAP7_75t_R + PLACED ( 120000 120000 ) N ;
END COMPONENTS
PINS 3 ;
- quad_valid[0] + NET quad_valid[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 260160 100000 ) N ;
- quad_valid[1] + NET quad_valid[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 100048 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 130000 353418 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD + USE POWER
  + ROUTED M8 800 + SHAPE STRIPE ( 2000 0 ) ( 2000 353430 ) ;
END SPECIALNETS
NETS 3 ;
- quad_valid[0] ( PIN quad_valid[0] ) ( u_inverter0 A )
  + ROUTED M6 ( 120000 100048 ) ( 250000 * ) ;
- quad_valid[1] ( PIN quad_valid[1] ) ( u_inverter1 A )
  + ROUTED M8 ( 120000 110000 ) ( 120000 150000 ) ;
- clk ( PIN clk ) ( u_inverter2 A ) ;
END NETS
END DESIGN
