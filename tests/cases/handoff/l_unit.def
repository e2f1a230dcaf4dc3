VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bishamon ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 0 ) ( 120000 110000 ) ( 60000 110000 ) ( 60000 50000 ) ( 0 50000 ) ;
PINS 20 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 20000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 21248 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 22496 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 23744 ) N ;
    - in_valid[0] + NET in_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -192 ) ( 12 0 ) + PLACED ( 4008 50000 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -144 ) ( 9 0 ) + PLACED ( 4500 50000 ) N ;
    - in_data[1] + NET in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -192 ) ( 12 0 ) + PLACED ( 4992 50000 ) N ;
    - in_ready[0] + NET in_ready[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -144 ) ( 9 0 ) + PLACED ( 5508 50000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -256 ) ( 16 0 ) + PLACED ( 8000 50000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 60000 52000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 60000 53248 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 60000 70000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 60000 71248 ) N ;
    - res_valid[0] + NET res_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -192 ) ( 12 0 ) + PLACED ( 64008 110000 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -144 ) ( 9 0 ) + PLACED ( 64500 110000 ) N ;
    - res_data[1] + NET res_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -192 ) ( 12 0 ) + PLACED ( 64992 110000 ) N ;
    - res_data[2] + NET res_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -144 ) ( 9 0 ) + PLACED ( 65508 110000 ) N ;
    - res_ready[0] + NET res_ready[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -144 ) ( 9 0 ) + PLACED ( 66000 110000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -1000 0 ) ( 1000 48000 ) + FIXED ( 10000 1000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M9 ( -1000 0 ) ( 1000 48000 ) + FIXED ( 35000 1000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + RECT M9 ( 9000 1000 ) ( 11000 49000 )
      + RECT M9 ( 63000 1000 ) ( 65000 109000 )
      + RECT M9 ( 109000 1000 ) ( 111000 109000 )
      + RECT M8 ( 1000 11500 ) ( 119000 13500 )
      + RECT M8 ( 61000 61500 ) ( 119000 63500 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + RECT M9 ( 34000 1000 ) ( 36000 49000 )
      + RECT M9 ( 84000 1000 ) ( 86000 109000 )
      + RECT M8 ( 1000 36500 ) ( 119000 38500 )
      + RECT M8 ( 61000 86500 ) ( 119000 88500 ) ;
END SPECIALNETS
NETS 18 ;
    - scan_in[2] ( PIN scan_in[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ;
    - in_valid[0] ( PIN in_valid[0] ) ;
    - in_data[0] ( PIN in_data[0] ) ;
    - in_data[1] ( PIN in_data[1] ) ;
    - in_ready[0] ( PIN in_ready[0] ) ;
    - rst_n ( PIN rst_n ) ;
    - clk ( PIN clk ) ;
    - scan_en ( PIN scan_en ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
    - scan_out[1] ( PIN scan_out[1] ) ;
    - res_valid[0] ( PIN res_valid[0] ) ;
    - res_data[0] ( PIN res_data[0] ) ;
    - res_data[1] ( PIN res_data[1] ) ;
    - res_data[2] ( PIN res_data[2] ) ;
    - res_ready[0] ( PIN res_ready[0] ) ;
END NETS
END DESIGN
