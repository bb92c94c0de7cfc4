VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 17550 FS DO 660 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
- f0 SDFHx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
- f1 SDFHx1_ASAP7_75t_L + PLACED ( 36018 2160 ) N ;
- f2 SDFHx1_ASAP7_75t_L + PLACED ( 36018 2700 ) N ;
- d0 HB4xp67_ASAP7_75t_L + PLACED ( 8100 2160 ) N ;
- d1 HB4xp67_ASAP7_75t_L + PLACED ( 12150 2160 ) N ;
- d2 HB4xp67_ASAP7_75t_L + PLACED ( 16200 2160 ) N ;
- d3 HB4xp67_ASAP7_75t_L + PLACED ( 20250 2160 ) N ;
- d4 HB4xp67_ASAP7_75t_L + PLACED ( 24300 2160 ) N ;
- d5 HB4xp67_ASAP7_75t_L + PLACED ( 28350 2160 ) N ;
- d6 HB4xp67_ASAP7_75t_L + PLACED ( 28350 2700 ) N ;
- d7 HB4xp67_ASAP7_75t_L + PLACED ( 32400 2700 ) N ;
- s0 INVx1_ASAP7_75t_SL + PLACED ( 8100 2700 ) N ;
- s1 INVx1_ASAP7_75t_SL + PLACED ( 9450 2700 ) N ;
- s2 INVx1_ASAP7_75t_SL + PLACED ( 10800 2700 ) N ;
- s3 INVx1_ASAP7_75t_SL + PLACED ( 12150 2700 ) N ;
- s4 INVx1_ASAP7_75t_SL + PLACED ( 13500 2700 ) N ;
- s5 INVx1_ASAP7_75t_SL + PLACED ( 14850 2700 ) N ;
- t0 TIEHIx1_ASAP7_75t_L + PLACED ( 19440 17550 ) FS ;
- t1 TIELOx1_ASAP7_75t_L + PLACED ( 19656 17550 ) FS ;
- g0 ICGx1_ASAP7_75t_L + PLACED ( 19980 17550 ) FS ;
END COMPONENTS
PINS 21 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 20004 19880 ) N ;
- cfg_in_valid + NET cfg_in_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 10092 ) N ;
- cfg_out_valid + NET cfg_out_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 39880 10140 ) N ;
- cfg_in_sop + NET cfg_in_sop + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 10476 ) N ;
- cfg_out_sop + NET cfg_out_sop + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 39880 10476 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 4044 19880 ) N ;
- scan_in[1] + NET scan_link[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 5004 19880 ) N ;
- scan_in[2] + NET scan_link[2] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 5964 19880 ) N ;
- scan_in[3] + NET scan_link[3] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 6924 19880 ) N ;
- scan_in[4] + NET scan_link[4] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 7884 19880 ) N ;
- scan_in[5] + NET scan_link[5] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 8844 19880 ) N ;
- scan_in[6] + NET scan_link[6] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 9804 19880 ) N ;
- scan_in[7] + NET scan_link[7] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 10764 19880 ) N ;
- scan_out[0] + NET chain_q2 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 30084 19880 ) N ;
- scan_out[1] + NET scan_link[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 31044 19880 ) N ;
- scan_out[2] + NET scan_link[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 32004 19880 ) N ;
- scan_out[3] + NET scan_link[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 32964 19880 ) N ;
- scan_out[4] + NET scan_link[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 33924 19880 ) N ;
- scan_out[5] + NET scan_link[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 34884 19880 ) N ;
- scan_out[6] + NET scan_link[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 35844 19880 ) N ;
- scan_out[7] + NET scan_link[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 36804 19880 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD + USE POWER
  + ROUTED M9 400 + SHAPE STRIPE ( 2160 19000 ) ( 37800 19000 ) ;
END SPECIALNETS
NETS 27 ;
- core_clk ( PIN core_clk ) ( f0 CLK ) ( g0 CLK ) + USE CLOCK ;
- gate_enable ( t0 H ) ( g0 ENA ) ;
- gate_test ( t1 L ) ( g0 SE ) ;
- clock_0 ( g0 GCLK ) ( d0 A ) + USE CLOCK ;
- clock_1 ( d0 Y ) ( d1 A ) + USE CLOCK ;
- clock_2 ( d1 Y ) ( d2 A ) + USE CLOCK ;
- clock_3 ( d2 Y ) ( d3 A ) + USE CLOCK ;
- clock_4 ( d3 Y ) ( d4 A ) + USE CLOCK ;
- clock_5 ( d4 Y ) ( d5 A ) + USE CLOCK ;
- clock_6 ( d5 Y ) ( d6 A ) + USE CLOCK ;
- clock_7 ( d6 Y ) ( d7 A ) + USE CLOCK ;
- clock_8 ( d7 Y ) ( f1 CLK ) ( f2 CLK ) + USE CLOCK ;
- scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) ;
- chain_q0 ( f0 QN ) ( f1 SI ) ;
- chain_q1 ( f1 QN ) ( f2 SI ) ;
- chain_q2 ( f2 QN ) ( PIN scan_out[0] )
  + ROUTED M5 ( 30084 19880 ) ( 30084 15000 ) VIA56
    NEW M6 ( 30084 15000 ) ( 32000 15000 ) VIA67
    NEW M7 ( 32000 15000 ) ( 32000 12000 ) VIA78
    NEW M8 ( 32000 12000 ) ( 36000 12000 ) ;
- scan_link[1] ( PIN scan_in[1] ) ( PIN scan_out[1] ) ;
- scan_link[2] ( PIN scan_in[2] ) ( PIN scan_out[2] ) ;
- scan_link[3] ( PIN scan_in[3] ) ( PIN scan_out[3] ) ;
- scan_link[4] ( PIN scan_in[4] ) ( PIN scan_out[4] ) ;
- scan_link[5] ( PIN scan_in[5] ) ( PIN scan_out[5] ) ;
- scan_link[6] ( PIN scan_in[6] ) ( PIN scan_out[6] ) ;
- scan_link[7] ( PIN scan_in[7] ) ( PIN scan_out[7] ) ;
- cfg_in_valid ( PIN cfg_in_valid ) ( s0 A ) ;
- cfg_out_valid ( PIN cfg_out_valid ) ( s0 Y ) ;
- cfg_in_sop ( PIN cfg_in_sop ) ( s1 A ) ;
- cfg_out_sop ( PIN cfg_out_sop ) ( s1 Y ) ;
END NETS
END DESIGN
