VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 60480 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1040 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 58050 FS DO 1040 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_framer_ram.u_macro fakeregfile_64x64 + FIXED ( 2160 20160 ) N ;
- u_outbuf_ram.u_macro fakeregfile_64x64 + FIXED ( 49960 20160 ) N ;
END COMPONENTS
PINS 5 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 30252 60360 ) N ;
- cfg_in_valid + NET cfg_in_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 10092 ) N ;
- cfg_out_valid + NET cfg_out_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 60360 10140 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M3 ( -9 -120 ) ( 9 120 ) + PLACED ( 10260 60360 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M8 ( -20 -120 ) ( 20 120 ) + PLACED ( 11316 60360 ) N ;
END PINS
NETS 5 ;
- core_clk ( PIN core_clk ) ;
- cfg_in_valid ( PIN cfg_in_valid ) ;
- cfg_out_valid ( PIN cfg_out_valid ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
