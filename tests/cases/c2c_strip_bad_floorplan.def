VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN c2c_strip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1267680 1224720 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2620 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 2620 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 162540 N DO 2620 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
- u_sram0 RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 473280 158760 ) N ;
- u_sram1 RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 473280 279720 ) FS ;
- u_sram2 RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 473280 771120 ) N ;
- u_sram3 RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 473280 892080 ) FS ;
- u_flop0 sg13g2_dfrbpq_1 + PLACED ( 100320 11340 ) N ;
- u_flop1 sg13g2_sdfrbpq_1 + PLACED ( 200160 11340 ) N ;
- u_buf0 sg13g2_buf_1 + PLACED ( 500160 200340 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 600000 500 ) N ;
- tap_valid + NET tap_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 50000 1224220 ) S ;
- scan_in[0] + NET scan_in_0 + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 300000 ) N ;
- scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 60000 500 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 63000 500 ) N ;
END PINS
NETS 5 ;
- clk ( PIN clk ) ( u_flop0 CLK ) ( u_flop1 CLK ) ;
- tap_valid ( PIN tap_valid ) ( u_flop0 D ) ;
- scan_in_0 ( PIN scan_in[0] ) ( u_flop1 SCD ) ;
- scan_out_0 ( PIN scan_out[0] ) ( u_buf0 X ) ;
- scan_en ( PIN scan_en ) ( u_flop1 SCE ) ;
END NETS
END DESIGN
