# ============================================================================
# scan_chain_wrong_port.def : chain fed from another chain's scan input
# ============================================================================
# expect: scan_chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN maritime_cmb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2508960 1577520 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 5185 BY 1 STEP 480 0 ;
COMPONENTS 13 ;
    - u_ingest/word[0] sg13g2_sdfrbp_1 + PLACED ( 10080 11340 ) N ;
    - u_ingest/word[1] sg13g2_sdfrbp_1 + PLACED ( 28800 11340 ) N ;
    - u_ring/u_main_reset_indication/first sg13g2_sdfrbp_1 + PLACED ( 47520 11340 ) N ;
    - u_ring/u_main_reset_indication/q sg13g2_sdfrbp_1 + PLACED ( 66240 11340 ) N ;
    - u_track/word[0] sg13g2_sdfrbp_1 + PLACED ( 84960 11340 ) N ;
    - u_track/word[1] sg13g2_sdfrbp_1 + PLACED ( 103680 11340 ) N ;
    - u_combiner/word[0] sg13g2_sdfrbp_1 + PLACED ( 10080 18900 ) N ;
    - u_combiner/word[1] sg13g2_sdfrbp_1 + PLACED ( 28800 18900 ) N ;
    - u_combiner/word[2] sg13g2_sdfrbp_1 + PLACED ( 47520 18900 ) N ;
    - hold1 sg13g2_buf_1 + PLACED ( 66240 18900 ) N ;
    - u_estimator/word[0] sg13g2_sdfrbp_1 + PLACED ( 84960 18900 ) N ;
    - u_estimator/word[1] sg13g2_sdfrbp_1 + PLACED ( 103680 18900 ) N ;
    - u_estimator/word[2] sg13g2_sdfrbp_1 + PLACED ( 122400 18900 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 14 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ingest/word[0] SCD ) ( u_combiner/word[0] SCD ) ;
    - n1 ( u_ingest/word[0] Q ) ( u_ingest/word[1] SCD ) ;
    - n2 ( u_ingest/word[1] Q ) ( u_ring/u_main_reset_indication/first SCD ) ;
    - n3 ( u_ring/u_main_reset_indication/first Q ) ( u_ring/u_main_reset_indication/q SCD ) ( u_ring/u_main_reset_indication/q D ) ;
    - n4 ( u_ring/u_main_reset_indication/q Q ) ( u_track/word[0] SCD ) ;
    - n5 ( u_track/word[0] Q ) ( u_track/word[1] SCD ) ;
    - scan_out[0] ( u_track/word[1] Q ) ( PIN scan_out[0] ) ;
    - n7 ( u_combiner/word[0] Q ) ( u_combiner/word[1] SCD ) ;
    - n8 ( u_combiner/word[1] Q ) ( u_combiner/word[2] SCD ) ;
    - n9 ( u_combiner/word[2] Q ) ( hold1 A ) ;
    - n10 ( hold1 X ) ( u_estimator/word[0] SCD ) ;
    - n11 ( u_estimator/word[0] Q ) ( u_estimator/word[1] SCD ) ;
    - n12 ( u_estimator/word[1] Q ) ( u_estimator/word[2] SCD ) ;
    - scan_out[1] ( u_estimator/word[2] Q ) ( PIN scan_out[1] ) ;
END NETS
END DESIGN
