VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN maritime_cmb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2449920 1542240 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 5062 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1527120 N DO 5062 BY 1 STEP 480 0 ;
TRACKS X 0 DO 5104 STEP 480 LAYER Metal2 ;
TRACKS Y 1 DO 392 STEP 4000 LAYER TopMetal2 ;
COMPONENTS 10 ;
    - u_track_code\/u_code_ram\/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 11340 ) N + HALO 20000 20000 20000 20000 ;
    - u_ingest\/u_delay_ram0\/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1028640 11340 ) FS + HALO 20000 20000 20000 20000 ;
    - u_ingest\/u_delay_ram1\/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1753920 11340 ) FS + HALO 20000 20000 20000 20000 ;
    - g_engine\[0\].u_engine\/u_code_ram\/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1338120 ) N + HALO 20000 20000 20000 20000 ;
    - g_engine\[1\].u_engine\/u_code_ram\/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1014240 1338120 ) N + HALO 20000 20000 20000 20000 ;
    - g_engine\[2\].u_engine\/u_code_ram\/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1655040 1009260 ) E + HALO 20000 20000 20000 20000 ;
    - u_ring\/u_bank0\/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 832320 774900 ) FS ;
    - u_ring\/u_bank1\/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 832320 699300 ) N + HALO 20000 20000 20000 20000 ;
    - u_ring\/response_toggle sg13g2_sdfrbpq_1 + PLACED ( 850000 765000 ) N ;
    - u_ingest\/seen sg13g2_sdfrbpq_1 + PLACED ( 400000 600000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_main + NET clk_main + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1008480 360 ) N ;
    - replay_data[0] + NET replay_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2449560 600000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 900000 1541880 ) N ;
END PINS
END DESIGN
