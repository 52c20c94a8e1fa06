VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prb_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 83808 133380 ) ;
ROW ROW_0 asap7sc7p5t 864 1080 N DO 1520 BY 1 STEP 54 0 ;
ROW ROW_485 asap7sc7p5t 864 132030 FS DO 1520 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
- u_store.u_sram_a0.u_ram fakeram_256x64 + FIXED ( 864 90180 ) FN ;
- u_store.u_sram_a1.u_ram fakeram_256x64 + FIXED ( 864 48060 ) FN ;
- u_store.u_sram_a2.u_ram fakeram_256x64 + FIXED ( 25164 90180 ) N ;
- u_store.u_sram_a3.u_ram fakeram_256x64 + FIXED ( 25164 48060 ) N ;
- u_store.u_sram_b0.u_ram fakeram_256x64 + FIXED ( 41904 90180 ) FN ;
- u_store.u_sram_b1.u_ram fakeram_256x64 + FIXED ( 41904 48060 ) N ;
- u_store.u_sram_b2.u_ram fakeram_256x64 + FIXED ( 66204 78300 ) N ;
- u_store.u_sram_b3.u_ram fakeram_256x64 + FIXED ( 66204 36180 ) N ;
- u_scan.chain_0_q SDFHx1_ASAP7_75t_L + PLACED ( 10854 1080 ) N ;
- u_scan.chain_1_q SDFHx1_ASAP7_75t_L + PLACED ( 13878 1350 ) FS ;
- u_scan.chain_2_q SDFHx1_ASAP7_75t_L + PLACED ( 16848 1080 ) N ;
- u_scan.chain_3_q SDFHx1_ASAP7_75t_L + PLACED ( 19872 1350 ) FS ;
- u_scan.chain_4_q SDFHx1_ASAP7_75t_L + PLACED ( 22842 1080 ) N ;
- u_scan.chain_5_q SDFHx1_ASAP7_75t_L + PLACED ( 25866 1350 ) FS ;
- u_scan.chain_6_q SDFHx1_ASAP7_75t_L + PLACED ( 28890 1080 ) N ;
- u_scan.chain_7_q SDFHx1_ASAP7_75t_L + PLACED ( 31860 1350 ) FS ;
- u_scan.chain_8_q SDFHx1_ASAP7_75t_L + PLACED ( 34884 1080 ) N ;
- u_scan.chain_9_q SDFHx1_ASAP7_75t_L + PLACED ( 37854 1350 ) FS ;
- u_scan.chain_10_q SDFHx1_ASAP7_75t_L + PLACED ( 40878 1080 ) N ;
- u_scan.chain_11_q SDFHx1_ASAP7_75t_L + PLACED ( 43848 1350 ) FS ;
END COMPONENTS
PINS 26 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 36924 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 37308 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 37692 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 38076 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 38460 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 38844 0 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 39228 0 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 39612 0 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 39996 0 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 40380 0 ) N ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 40764 0 ) N ;
- scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 41148 0 ) N ;
- scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 41532 0 ) N ;
- scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 41916 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 42300 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 42684 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 43068 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 43452 0 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 43836 0 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 44220 0 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 44604 0 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 44988 0 ) N ;
- scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 45372 0 ) N ;
- scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 45756 0 ) N ;
- scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 46140 0 ) N ;
- scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 192 )
    + PLACED ( 46524 0 ) N ;
END PINS
NETS 26 ;
- clk ( PIN clk ) ( u_scan.chain_0_q CLK ) ( u_scan.chain_1_q CLK ) ( u_scan.chain_2_q CLK ) ( u_scan.chain_3_q CLK ) ( u_scan.chain_4_q CLK ) ( u_scan.chain_5_q CLK ) ( u_scan.chain_6_q CLK ) ( u_scan.chain_7_q CLK ) ( u_scan.chain_8_q CLK ) ( u_scan.chain_9_q CLK ) ( u_scan.chain_10_q CLK ) ( u_scan.chain_11_q CLK ) ;
- scan_en ( PIN scan_en ) ( u_scan.chain_0_q SE ) ( u_scan.chain_1_q SE ) ( u_scan.chain_2_q SE ) ( u_scan.chain_3_q SE ) ( u_scan.chain_4_q SE ) ( u_scan.chain_5_q SE ) ( u_scan.chain_6_q SE ) ( u_scan.chain_7_q SE ) ( u_scan.chain_8_q SE ) ( u_scan.chain_9_q SE ) ( u_scan.chain_10_q SE ) ( u_scan.chain_11_q SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_scan.chain_0_q SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_scan.chain_0_q QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_scan.chain_1_q SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( u_scan.chain_1_q QN ) ;
- scan_in[2] ( PIN scan_in[2] ) ( u_scan.chain_2_q SI ) ;
- scan_out[2] ( PIN scan_out[2] ) ( u_scan.chain_2_q QN ) ;
- scan_in[3] ( PIN scan_in[3] ) ( u_scan.chain_3_q SI ) ;
- scan_out[3] ( PIN scan_out[3] ) ( u_scan.chain_3_q QN ) ;
- scan_in[4] ( PIN scan_in[4] ) ( u_scan.chain_4_q SI ) ;
- scan_out[4] ( PIN scan_out[4] ) ( u_scan.chain_4_q QN ) ;
- scan_in[5] ( PIN scan_in[5] ) ( u_scan.chain_5_q SI ) ;
- scan_out[5] ( PIN scan_out[5] ) ( u_scan.chain_5_q QN ) ;
- scan_in[6] ( PIN scan_in[6] ) ( u_scan.chain_6_q SI ) ;
- scan_out[6] ( PIN scan_out[6] ) ( u_scan.chain_6_q QN ) ;
- scan_in[7] ( PIN scan_in[7] ) ( u_scan.chain_7_q SI ) ;
- scan_out[7] ( PIN scan_out[7] ) ( u_scan.chain_7_q QN ) ;
- scan_in[8] ( PIN scan_in[8] ) ( u_scan.chain_8_q SI ) ;
- scan_out[8] ( PIN scan_out[8] ) ( u_scan.chain_8_q QN ) ;
- scan_in[9] ( PIN scan_in[9] ) ( u_scan.chain_9_q SI ) ;
- scan_out[9] ( PIN scan_out[9] ) ( u_scan.chain_9_q QN ) ;
- scan_in[10] ( PIN scan_in[10] ) ( u_scan.chain_10_q SI ) ;
- scan_out[10] ( PIN scan_out[10] ) ( u_scan.chain_10_q QN ) ;
- scan_in[11] ( PIN scan_in[11] ) ( u_scan.chain_11_q SI ) ;
- scan_out[11] ( PIN scan_out[11] ) ( u_scan.chain_11_q QN ) ;
END NETS
END DESIGN
