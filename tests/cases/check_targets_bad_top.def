VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cps_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 251100 ) ( 401220 251100 ) ( 401220 125550 ) ( 802440 125550 ) ( 802440 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 14820 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 249750 N DO 7390 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_tile_sw cps_tile + FIXED ( 1104 1104 ) N ;
    - u_tile_se cps_tile + FIXED ( 279764 1104 ) FN ;
    - u_tile_ne cps_tile + FIXED ( 538424 1104 ) FN ;
    - u_tile_nw cps_tile + FIXED ( 1104 117324 ) FS ;
    - u_buffer BUFx4_ASAP7_75t_R + PLACED ( 300000 150000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + PLACED ( 36 150012 ) N ;
    - den_valid + NET den_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + PLACED ( 36 151092 ) N ;
    - ph_valid + NET ph_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 600012 125514 ) N ;
    - ph_ready + NET ph_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 268452 36 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 251100 ) ;
END SPECIALNETS
NETS 1 ;
    - clk ( PIN clk ) ( u_buffer A )
      + ROUTED M4 ( 36 150012 ) ( 300000 * ) NEW M3 ( 300000 150012 ) ( * 150100 ) ;
END NETS
END DESIGN
