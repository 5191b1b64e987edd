VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN swa_stream ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1200000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 4000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 11340 FS DO 4000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 7680 800000 N DO 4000 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
- u_blkbuf/u_mem0/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 7680 856000 ) FS ;
- u_blkbuf/u_mem1/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1200000 100000 ) W ;
- u_cap/valid_q sg13g2_dfrbpq_1 + PLACED ( 300000 830000 ) N ;
- u_fifo/u_gate/u_cell sg13g2_slgcp_1 + PLACED ( 40000 7560 ) N ;
- tie_low sg13g2_tielo + PLACED ( 60000 7560 ) N ;
END COMPONENTS
PINS 4 ;
- cam_valid + NET cam_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -500 ) ( 150 500 ) + PLACED ( 500000 1199500 ) N ;
- clk_cam + NET clk_cam + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -500 ) ( 150 500 ) + PLACED ( 400000 500 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 ) + PLACED ( 300000 1000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -150 -500 ) ( 150 500 ) + PLACED ( 200000 500 ) N ;
END PINS
NETS 5 ;
- cam_valid ( PIN cam_valid ) ( u_cap/valid_q D ) ;
- clk_cam ( PIN clk_cam ) ( u_cap/valid_q CLK ) ;
- clk_core ( PIN clk_core ) ( u_fifo/u_gate/u_cell CLK ) ;
- scan_en ( PIN scan_en ) ( u_fifo/u_gate/u_cell GATE ) ;
- low ( tie_low L_LO ) ( u_fifo/u_gate/u_cell SCE ) ;
END NETS
END DESIGN
