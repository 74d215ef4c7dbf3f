# ============================================================================
# scan_chain_unbalanced.def : chains of 100 and 102 flops, one lockup latch
# ============================================================================
# expect: scan_balance
# The lockup latch is not counted. With it, the chains would lie within 1%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN maritime_cmb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2508960 1577520 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 5185 BY 1 STEP 480 0 ;
COMPONENTS 204 ;
    - u_ingest/word[0] sg13g2_sdfrbp_1 + PLACED ( 10080 11340 ) N ;
    - u_ingest/word[1] sg13g2_sdfrbp_1 + PLACED ( 28800 11340 ) N ;
    - u_ingest/word[2] sg13g2_sdfrbp_1 + PLACED ( 47520 11340 ) N ;
    - u_ingest/word[3] sg13g2_sdfrbp_1 + PLACED ( 66240 11340 ) N ;
    - u_ingest/word[4] sg13g2_sdfrbp_1 + PLACED ( 84960 11340 ) N ;
    - u_ingest/word[5] sg13g2_sdfrbp_1 + PLACED ( 103680 11340 ) N ;
    - u_ingest/word[6] sg13g2_sdfrbp_1 + PLACED ( 122400 11340 ) N ;
    - u_ingest/word[7] sg13g2_sdfrbp_1 + PLACED ( 141120 11340 ) N ;
    - u_ingest/word[8] sg13g2_sdfrbp_1 + PLACED ( 159840 11340 ) N ;
    - u_ingest/word[9] sg13g2_sdfrbp_1 + PLACED ( 178560 11340 ) N ;
    - u_ingest/word[10] sg13g2_sdfrbp_1 + PLACED ( 197280 11340 ) N ;
    - u_ingest/word[11] sg13g2_sdfrbp_1 + PLACED ( 216000 11340 ) N ;
    - u_ingest/word[12] sg13g2_sdfrbp_1 + PLACED ( 234720 11340 ) N ;
    - u_ingest/word[13] sg13g2_sdfrbp_1 + PLACED ( 253440 11340 ) N ;
    - u_ingest/word[14] sg13g2_sdfrbp_1 + PLACED ( 272160 11340 ) N ;
    - u_ingest/word[15] sg13g2_sdfrbp_1 + PLACED ( 290880 11340 ) N ;
    - u_ingest/word[16] sg13g2_sdfrbp_1 + PLACED ( 309600 11340 ) N ;
    - u_ingest/word[17] sg13g2_sdfrbp_1 + PLACED ( 328320 11340 ) N ;
    - u_ingest/word[18] sg13g2_sdfrbp_1 + PLACED ( 347040 11340 ) N ;
    - u_ingest/word[19] sg13g2_sdfrbp_1 + PLACED ( 365760 11340 ) N ;
    - u_ingest/word[20] sg13g2_sdfrbp_1 + PLACED ( 384480 11340 ) N ;
    - u_ingest/word[21] sg13g2_sdfrbp_1 + PLACED ( 403200 11340 ) N ;
    - u_ingest/word[22] sg13g2_sdfrbp_1 + PLACED ( 421920 11340 ) N ;
    - u_ingest/word[23] sg13g2_sdfrbp_1 + PLACED ( 440640 11340 ) N ;
    - u_ingest/word[24] sg13g2_sdfrbp_1 + PLACED ( 459360 11340 ) N ;
    - u_ingest/word[25] sg13g2_sdfrbp_1 + PLACED ( 478080 11340 ) N ;
    - u_ingest/word[26] sg13g2_sdfrbp_1 + PLACED ( 496800 11340 ) N ;
    - u_ingest/word[27] sg13g2_sdfrbp_1 + PLACED ( 515520 11340 ) N ;
    - u_ingest/word[28] sg13g2_sdfrbp_1 + PLACED ( 534240 11340 ) N ;
    - u_ingest/word[29] sg13g2_sdfrbp_1 + PLACED ( 552960 11340 ) N ;
    - u_ingest/word[30] sg13g2_sdfrbp_1 + PLACED ( 571680 11340 ) N ;
    - u_ingest/word[31] sg13g2_sdfrbp_1 + PLACED ( 590400 11340 ) N ;
    - u_ingest/word[32] sg13g2_sdfrbp_1 + PLACED ( 609120 11340 ) N ;
    - u_ingest/word[33] sg13g2_sdfrbp_1 + PLACED ( 627840 11340 ) N ;
    - u_ingest/word[34] sg13g2_sdfrbp_1 + PLACED ( 646560 11340 ) N ;
    - u_ingest/word[35] sg13g2_sdfrbp_1 + PLACED ( 665280 11340 ) N ;
    - u_ingest/word[36] sg13g2_sdfrbp_1 + PLACED ( 684000 11340 ) N ;
    - u_ingest/word[37] sg13g2_sdfrbp_1 + PLACED ( 702720 11340 ) N ;
    - u_ingest/word[38] sg13g2_sdfrbp_1 + PLACED ( 721440 11340 ) N ;
    - u_ingest/word[39] sg13g2_sdfrbp_1 + PLACED ( 740160 11340 ) N ;
    - u_ingest/word[40] sg13g2_sdfrbp_1 + PLACED ( 758880 11340 ) N ;
    - u_ingest/word[41] sg13g2_sdfrbp_1 + PLACED ( 777600 11340 ) N ;
    - u_ingest/word[42] sg13g2_sdfrbp_1 + PLACED ( 796320 11340 ) N ;
    - u_ingest/word[43] sg13g2_sdfrbp_1 + PLACED ( 815040 11340 ) N ;
    - u_ingest/word[44] sg13g2_sdfrbp_1 + PLACED ( 833760 11340 ) N ;
    - u_ingest/word[45] sg13g2_sdfrbp_1 + PLACED ( 852480 11340 ) N ;
    - u_ingest/word[46] sg13g2_sdfrbp_1 + PLACED ( 871200 11340 ) N ;
    - u_ingest/word[47] sg13g2_sdfrbp_1 + PLACED ( 889920 11340 ) N ;
    - u_ring/u_main_reset_indication/first sg13g2_sdfrbp_1 + PLACED ( 908640 11340 ) N ;
    - u_ring/u_main_reset_indication/q sg13g2_sdfrbp_1 + PLACED ( 927360 11340 ) N ;
    - scan_lockup_0 sg13g2_dllrq_1 + PLACED ( 946080 11340 ) N ;
    - u_track/word[0] sg13g2_sdfrbp_1 + PLACED ( 964800 11340 ) N ;
    - u_track/word[1] sg13g2_sdfrbp_1 + PLACED ( 983520 11340 ) N ;
    - u_track/word[2] sg13g2_sdfrbp_1 + PLACED ( 1002240 11340 ) N ;
    - u_track/word[3] sg13g2_sdfrbp_1 + PLACED ( 1020960 11340 ) N ;
    - u_track/word[4] sg13g2_sdfrbp_1 + PLACED ( 1039680 11340 ) N ;
    - u_track/word[5] sg13g2_sdfrbp_1 + PLACED ( 1058400 11340 ) N ;
    - u_track/word[6] sg13g2_sdfrbp_1 + PLACED ( 1077120 11340 ) N ;
    - u_track/word[7] sg13g2_sdfrbp_1 + PLACED ( 1095840 11340 ) N ;
    - u_track/word[8] sg13g2_sdfrbp_1 + PLACED ( 1114560 11340 ) N ;
    - u_track/word[9] sg13g2_sdfrbp_1 + PLACED ( 1133280 11340 ) N ;
    - u_track/word[10] sg13g2_sdfrbp_1 + PLACED ( 1152000 11340 ) N ;
    - u_track/word[11] sg13g2_sdfrbp_1 + PLACED ( 1170720 11340 ) N ;
    - u_track/word[12] sg13g2_sdfrbp_1 + PLACED ( 1189440 11340 ) N ;
    - u_track/word[13] sg13g2_sdfrbp_1 + PLACED ( 1208160 11340 ) N ;
    - u_track/word[14] sg13g2_sdfrbp_1 + PLACED ( 1226880 11340 ) N ;
    - u_track/word[15] sg13g2_sdfrbp_1 + PLACED ( 1245600 11340 ) N ;
    - u_track/word[16] sg13g2_sdfrbp_1 + PLACED ( 1264320 11340 ) N ;
    - u_track/word[17] sg13g2_sdfrbp_1 + PLACED ( 1283040 11340 ) N ;
    - u_track/word[18] sg13g2_sdfrbp_1 + PLACED ( 1301760 11340 ) N ;
    - u_track/word[19] sg13g2_sdfrbp_1 + PLACED ( 1320480 11340 ) N ;
    - u_track/word[20] sg13g2_sdfrbp_1 + PLACED ( 1339200 11340 ) N ;
    - u_track/word[21] sg13g2_sdfrbp_1 + PLACED ( 1357920 11340 ) N ;
    - u_track/word[22] sg13g2_sdfrbp_1 + PLACED ( 1376640 11340 ) N ;
    - u_track/word[23] sg13g2_sdfrbp_1 + PLACED ( 1395360 11340 ) N ;
    - u_track/word[24] sg13g2_sdfrbp_1 + PLACED ( 1414080 11340 ) N ;
    - u_track/word[25] sg13g2_sdfrbp_1 + PLACED ( 1432800 11340 ) N ;
    - u_track/word[26] sg13g2_sdfrbp_1 + PLACED ( 1451520 11340 ) N ;
    - u_track/word[27] sg13g2_sdfrbp_1 + PLACED ( 1470240 11340 ) N ;
    - u_track/word[28] sg13g2_sdfrbp_1 + PLACED ( 1488960 11340 ) N ;
    - u_track/word[29] sg13g2_sdfrbp_1 + PLACED ( 1507680 11340 ) N ;
    - u_track/word[30] sg13g2_sdfrbp_1 + PLACED ( 1526400 11340 ) N ;
    - u_track/word[31] sg13g2_sdfrbp_1 + PLACED ( 1545120 11340 ) N ;
    - u_track/word[32] sg13g2_sdfrbp_1 + PLACED ( 1563840 11340 ) N ;
    - u_track/word[33] sg13g2_sdfrbp_1 + PLACED ( 1582560 11340 ) N ;
    - u_track/word[34] sg13g2_sdfrbp_1 + PLACED ( 1601280 11340 ) N ;
    - u_track/word[35] sg13g2_sdfrbp_1 + PLACED ( 1620000 11340 ) N ;
    - u_track/word[36] sg13g2_sdfrbp_1 + PLACED ( 1638720 11340 ) N ;
    - u_track/word[37] sg13g2_sdfrbp_1 + PLACED ( 1657440 11340 ) N ;
    - u_track/word[38] sg13g2_sdfrbp_1 + PLACED ( 1676160 11340 ) N ;
    - u_track/word[39] sg13g2_sdfrbp_1 + PLACED ( 1694880 11340 ) N ;
    - u_track/word[40] sg13g2_sdfrbp_1 + PLACED ( 1713600 11340 ) N ;
    - u_track/word[41] sg13g2_sdfrbp_1 + PLACED ( 1732320 11340 ) N ;
    - u_track/word[42] sg13g2_sdfrbp_1 + PLACED ( 1751040 11340 ) N ;
    - u_track/word[43] sg13g2_sdfrbp_1 + PLACED ( 1769760 11340 ) N ;
    - u_track/word[44] sg13g2_sdfrbp_1 + PLACED ( 1788480 11340 ) N ;
    - u_track/word[45] sg13g2_sdfrbp_1 + PLACED ( 1807200 11340 ) N ;
    - u_track/word[46] sg13g2_sdfrbp_1 + PLACED ( 1825920 11340 ) N ;
    - u_track/word[47] sg13g2_sdfrbp_1 + PLACED ( 1844640 11340 ) N ;
    - u_track/word[48] sg13g2_sdfrbp_1 + PLACED ( 1863360 11340 ) N ;
    - u_track/word[49] sg13g2_sdfrbp_1 + PLACED ( 1882080 11340 ) N ;
    - u_combiner/word[0] sg13g2_sdfrbp_1 + PLACED ( 10080 18900 ) N ;
    - u_combiner/word[1] sg13g2_sdfrbp_1 + PLACED ( 28800 18900 ) N ;
    - u_combiner/word[2] sg13g2_sdfrbp_1 + PLACED ( 47520 18900 ) N ;
    - u_combiner/word[3] sg13g2_sdfrbp_1 + PLACED ( 66240 18900 ) N ;
    - u_combiner/word[4] sg13g2_sdfrbp_1 + PLACED ( 84960 18900 ) N ;
    - u_combiner/word[5] sg13g2_sdfrbp_1 + PLACED ( 103680 18900 ) N ;
    - u_combiner/word[6] sg13g2_sdfrbp_1 + PLACED ( 122400 18900 ) N ;
    - u_combiner/word[7] sg13g2_sdfrbp_1 + PLACED ( 141120 18900 ) N ;
    - u_combiner/word[8] sg13g2_sdfrbp_1 + PLACED ( 159840 18900 ) N ;
    - u_combiner/word[9] sg13g2_sdfrbp_1 + PLACED ( 178560 18900 ) N ;
    - u_combiner/word[10] sg13g2_sdfrbp_1 + PLACED ( 197280 18900 ) N ;
    - u_combiner/word[11] sg13g2_sdfrbp_1 + PLACED ( 216000 18900 ) N ;
    - u_combiner/word[12] sg13g2_sdfrbp_1 + PLACED ( 234720 18900 ) N ;
    - u_combiner/word[13] sg13g2_sdfrbp_1 + PLACED ( 253440 18900 ) N ;
    - u_combiner/word[14] sg13g2_sdfrbp_1 + PLACED ( 272160 18900 ) N ;
    - u_combiner/word[15] sg13g2_sdfrbp_1 + PLACED ( 290880 18900 ) N ;
    - u_combiner/word[16] sg13g2_sdfrbp_1 + PLACED ( 309600 18900 ) N ;
    - u_combiner/word[17] sg13g2_sdfrbp_1 + PLACED ( 328320 18900 ) N ;
    - u_combiner/word[18] sg13g2_sdfrbp_1 + PLACED ( 347040 18900 ) N ;
    - u_combiner/word[19] sg13g2_sdfrbp_1 + PLACED ( 365760 18900 ) N ;
    - u_combiner/word[20] sg13g2_sdfrbp_1 + PLACED ( 384480 18900 ) N ;
    - u_combiner/word[21] sg13g2_sdfrbp_1 + PLACED ( 403200 18900 ) N ;
    - u_combiner/word[22] sg13g2_sdfrbp_1 + PLACED ( 421920 18900 ) N ;
    - u_combiner/word[23] sg13g2_sdfrbp_1 + PLACED ( 440640 18900 ) N ;
    - u_combiner/word[24] sg13g2_sdfrbp_1 + PLACED ( 459360 18900 ) N ;
    - u_combiner/word[25] sg13g2_sdfrbp_1 + PLACED ( 478080 18900 ) N ;
    - u_combiner/word[26] sg13g2_sdfrbp_1 + PLACED ( 496800 18900 ) N ;
    - u_combiner/word[27] sg13g2_sdfrbp_1 + PLACED ( 515520 18900 ) N ;
    - u_combiner/word[28] sg13g2_sdfrbp_1 + PLACED ( 534240 18900 ) N ;
    - u_combiner/word[29] sg13g2_sdfrbp_1 + PLACED ( 552960 18900 ) N ;
    - u_combiner/word[30] sg13g2_sdfrbp_1 + PLACED ( 571680 18900 ) N ;
    - u_combiner/word[31] sg13g2_sdfrbp_1 + PLACED ( 590400 18900 ) N ;
    - u_combiner/word[32] sg13g2_sdfrbp_1 + PLACED ( 609120 18900 ) N ;
    - u_combiner/word[33] sg13g2_sdfrbp_1 + PLACED ( 627840 18900 ) N ;
    - u_combiner/word[34] sg13g2_sdfrbp_1 + PLACED ( 646560 18900 ) N ;
    - u_combiner/word[35] sg13g2_sdfrbp_1 + PLACED ( 665280 18900 ) N ;
    - u_combiner/word[36] sg13g2_sdfrbp_1 + PLACED ( 684000 18900 ) N ;
    - u_combiner/word[37] sg13g2_sdfrbp_1 + PLACED ( 702720 18900 ) N ;
    - u_combiner/word[38] sg13g2_sdfrbp_1 + PLACED ( 721440 18900 ) N ;
    - u_combiner/word[39] sg13g2_sdfrbp_1 + PLACED ( 740160 18900 ) N ;
    - u_combiner/word[40] sg13g2_sdfrbp_1 + PLACED ( 758880 18900 ) N ;
    - u_combiner/word[41] sg13g2_sdfrbp_1 + PLACED ( 777600 18900 ) N ;
    - u_combiner/word[42] sg13g2_sdfrbp_1 + PLACED ( 796320 18900 ) N ;
    - u_combiner/word[43] sg13g2_sdfrbp_1 + PLACED ( 815040 18900 ) N ;
    - u_combiner/word[44] sg13g2_sdfrbp_1 + PLACED ( 833760 18900 ) N ;
    - u_combiner/word[45] sg13g2_sdfrbp_1 + PLACED ( 852480 18900 ) N ;
    - u_combiner/word[46] sg13g2_sdfrbp_1 + PLACED ( 871200 18900 ) N ;
    - u_combiner/word[47] sg13g2_sdfrbp_1 + PLACED ( 889920 18900 ) N ;
    - u_combiner/word[48] sg13g2_sdfrbp_1 + PLACED ( 908640 18900 ) N ;
    - u_combiner/word[49] sg13g2_sdfrbp_1 + PLACED ( 927360 18900 ) N ;
    - u_combiner/word[50] sg13g2_sdfrbp_1 + PLACED ( 946080 18900 ) N ;
    - u_combiner/word[51] sg13g2_sdfrbp_1 + PLACED ( 964800 18900 ) N ;
    - u_combiner/word[52] sg13g2_sdfrbp_1 + PLACED ( 983520 18900 ) N ;
    - u_combiner/word[53] sg13g2_sdfrbp_1 + PLACED ( 1002240 18900 ) N ;
    - u_combiner/word[54] sg13g2_sdfrbp_1 + PLACED ( 1020960 18900 ) N ;
    - u_combiner/word[55] sg13g2_sdfrbp_1 + PLACED ( 1039680 18900 ) N ;
    - u_combiner/word[56] sg13g2_sdfrbp_1 + PLACED ( 1058400 18900 ) N ;
    - u_combiner/word[57] sg13g2_sdfrbp_1 + PLACED ( 1077120 18900 ) N ;
    - u_combiner/word[58] sg13g2_sdfrbp_1 + PLACED ( 1095840 18900 ) N ;
    - u_combiner/word[59] sg13g2_sdfrbp_1 + PLACED ( 1114560 18900 ) N ;
    - hold1 sg13g2_buf_1 + PLACED ( 1133280 18900 ) N ;
    - u_estimator/word[0] sg13g2_sdfrbp_1 + PLACED ( 1152000 18900 ) N ;
    - u_estimator/word[1] sg13g2_sdfrbp_1 + PLACED ( 1170720 18900 ) N ;
    - u_estimator/word[2] sg13g2_sdfrbp_1 + PLACED ( 1189440 18900 ) N ;
    - u_estimator/word[3] sg13g2_sdfrbp_1 + PLACED ( 1208160 18900 ) N ;
    - u_estimator/word[4] sg13g2_sdfrbp_1 + PLACED ( 1226880 18900 ) N ;
    - u_estimator/word[5] sg13g2_sdfrbp_1 + PLACED ( 1245600 18900 ) N ;
    - u_estimator/word[6] sg13g2_sdfrbp_1 + PLACED ( 1264320 18900 ) N ;
    - u_estimator/word[7] sg13g2_sdfrbp_1 + PLACED ( 1283040 18900 ) N ;
    - u_estimator/word[8] sg13g2_sdfrbp_1 + PLACED ( 1301760 18900 ) N ;
    - u_estimator/word[9] sg13g2_sdfrbp_1 + PLACED ( 1320480 18900 ) N ;
    - u_estimator/word[10] sg13g2_sdfrbp_1 + PLACED ( 1339200 18900 ) N ;
    - u_estimator/word[11] sg13g2_sdfrbp_1 + PLACED ( 1357920 18900 ) N ;
    - u_estimator/word[12] sg13g2_sdfrbp_1 + PLACED ( 1376640 18900 ) N ;
    - u_estimator/word[13] sg13g2_sdfrbp_1 + PLACED ( 1395360 18900 ) N ;
    - u_estimator/word[14] sg13g2_sdfrbp_1 + PLACED ( 1414080 18900 ) N ;
    - u_estimator/word[15] sg13g2_sdfrbp_1 + PLACED ( 1432800 18900 ) N ;
    - u_estimator/word[16] sg13g2_sdfrbp_1 + PLACED ( 1451520 18900 ) N ;
    - u_estimator/word[17] sg13g2_sdfrbp_1 + PLACED ( 1470240 18900 ) N ;
    - u_estimator/word[18] sg13g2_sdfrbp_1 + PLACED ( 1488960 18900 ) N ;
    - u_estimator/word[19] sg13g2_sdfrbp_1 + PLACED ( 1507680 18900 ) N ;
    - u_estimator/word[20] sg13g2_sdfrbp_1 + PLACED ( 1526400 18900 ) N ;
    - u_estimator/word[21] sg13g2_sdfrbp_1 + PLACED ( 1545120 18900 ) N ;
    - u_estimator/word[22] sg13g2_sdfrbp_1 + PLACED ( 1563840 18900 ) N ;
    - u_estimator/word[23] sg13g2_sdfrbp_1 + PLACED ( 1582560 18900 ) N ;
    - u_estimator/word[24] sg13g2_sdfrbp_1 + PLACED ( 1601280 18900 ) N ;
    - u_estimator/word[25] sg13g2_sdfrbp_1 + PLACED ( 1620000 18900 ) N ;
    - u_estimator/word[26] sg13g2_sdfrbp_1 + PLACED ( 1638720 18900 ) N ;
    - u_estimator/word[27] sg13g2_sdfrbp_1 + PLACED ( 1657440 18900 ) N ;
    - u_estimator/word[28] sg13g2_sdfrbp_1 + PLACED ( 1676160 18900 ) N ;
    - u_estimator/word[29] sg13g2_sdfrbp_1 + PLACED ( 1694880 18900 ) N ;
    - u_estimator/word[30] sg13g2_sdfrbp_1 + PLACED ( 1713600 18900 ) N ;
    - u_estimator/word[31] sg13g2_sdfrbp_1 + PLACED ( 1732320 18900 ) N ;
    - u_estimator/word[32] sg13g2_sdfrbp_1 + PLACED ( 1751040 18900 ) N ;
    - u_estimator/word[33] sg13g2_sdfrbp_1 + PLACED ( 1769760 18900 ) N ;
    - u_estimator/word[34] sg13g2_sdfrbp_1 + PLACED ( 1788480 18900 ) N ;
    - u_estimator/word[35] sg13g2_sdfrbp_1 + PLACED ( 1807200 18900 ) N ;
    - u_estimator/word[36] sg13g2_sdfrbp_1 + PLACED ( 1825920 18900 ) N ;
    - u_estimator/word[37] sg13g2_sdfrbp_1 + PLACED ( 1844640 18900 ) N ;
    - u_estimator/word[38] sg13g2_sdfrbp_1 + PLACED ( 1863360 18900 ) N ;
    - u_estimator/word[39] sg13g2_sdfrbp_1 + PLACED ( 1882080 18900 ) N ;
    - u_estimator/word[40] sg13g2_sdfrbp_1 + PLACED ( 1900800 18900 ) N ;
    - u_estimator/word[41] sg13g2_sdfrbp_1 + PLACED ( 1919520 18900 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 206 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ingest/word[0] SCD ) ;
    - n1 ( u_ingest/word[0] Q ) ( u_ingest/word[1] SCD ) ;
    - n2 ( u_ingest/word[1] Q ) ( u_ingest/word[2] SCD ) ;
    - n3 ( u_ingest/word[2] Q ) ( u_ingest/word[3] SCD ) ;
    - n4 ( u_ingest/word[3] Q ) ( u_ingest/word[4] SCD ) ;
    - n5 ( u_ingest/word[4] Q ) ( u_ingest/word[5] SCD ) ;
    - n6 ( u_ingest/word[5] Q ) ( u_ingest/word[6] SCD ) ;
    - n7 ( u_ingest/word[6] Q ) ( u_ingest/word[7] SCD ) ;
    - n8 ( u_ingest/word[7] Q ) ( u_ingest/word[8] SCD ) ;
    - n9 ( u_ingest/word[8] Q ) ( u_ingest/word[9] SCD ) ;
    - n10 ( u_ingest/word[9] Q ) ( u_ingest/word[10] SCD ) ;
    - n11 ( u_ingest/word[10] Q ) ( u_ingest/word[11] SCD ) ;
    - n12 ( u_ingest/word[11] Q ) ( u_ingest/word[12] SCD ) ;
    - n13 ( u_ingest/word[12] Q ) ( u_ingest/word[13] SCD ) ;
    - n14 ( u_ingest/word[13] Q ) ( u_ingest/word[14] SCD ) ;
    - n15 ( u_ingest/word[14] Q ) ( u_ingest/word[15] SCD ) ;
    - n16 ( u_ingest/word[15] Q ) ( u_ingest/word[16] SCD ) ;
    - n17 ( u_ingest/word[16] Q ) ( u_ingest/word[17] SCD ) ;
    - n18 ( u_ingest/word[17] Q ) ( u_ingest/word[18] SCD ) ;
    - n19 ( u_ingest/word[18] Q ) ( u_ingest/word[19] SCD ) ;
    - n20 ( u_ingest/word[19] Q ) ( u_ingest/word[20] SCD ) ;
    - n21 ( u_ingest/word[20] Q ) ( u_ingest/word[21] SCD ) ;
    - n22 ( u_ingest/word[21] Q ) ( u_ingest/word[22] SCD ) ;
    - n23 ( u_ingest/word[22] Q ) ( u_ingest/word[23] SCD ) ;
    - n24 ( u_ingest/word[23] Q ) ( u_ingest/word[24] SCD ) ;
    - n25 ( u_ingest/word[24] Q ) ( u_ingest/word[25] SCD ) ;
    - n26 ( u_ingest/word[25] Q ) ( u_ingest/word[26] SCD ) ;
    - n27 ( u_ingest/word[26] Q ) ( u_ingest/word[27] SCD ) ;
    - n28 ( u_ingest/word[27] Q ) ( u_ingest/word[28] SCD ) ;
    - n29 ( u_ingest/word[28] Q ) ( u_ingest/word[29] SCD ) ;
    - n30 ( u_ingest/word[29] Q ) ( u_ingest/word[30] SCD ) ;
    - n31 ( u_ingest/word[30] Q ) ( u_ingest/word[31] SCD ) ;
    - n32 ( u_ingest/word[31] Q ) ( u_ingest/word[32] SCD ) ;
    - n33 ( u_ingest/word[32] Q ) ( u_ingest/word[33] SCD ) ;
    - n34 ( u_ingest/word[33] Q ) ( u_ingest/word[34] SCD ) ;
    - n35 ( u_ingest/word[34] Q ) ( u_ingest/word[35] SCD ) ;
    - n36 ( u_ingest/word[35] Q ) ( u_ingest/word[36] SCD ) ;
    - n37 ( u_ingest/word[36] Q ) ( u_ingest/word[37] SCD ) ;
    - n38 ( u_ingest/word[37] Q ) ( u_ingest/word[38] SCD ) ;
    - n39 ( u_ingest/word[38] Q ) ( u_ingest/word[39] SCD ) ;
    - n40 ( u_ingest/word[39] Q ) ( u_ingest/word[40] SCD ) ;
    - n41 ( u_ingest/word[40] Q ) ( u_ingest/word[41] SCD ) ;
    - n42 ( u_ingest/word[41] Q ) ( u_ingest/word[42] SCD ) ;
    - n43 ( u_ingest/word[42] Q ) ( u_ingest/word[43] SCD ) ;
    - n44 ( u_ingest/word[43] Q ) ( u_ingest/word[44] SCD ) ;
    - n45 ( u_ingest/word[44] Q ) ( u_ingest/word[45] SCD ) ;
    - n46 ( u_ingest/word[45] Q ) ( u_ingest/word[46] SCD ) ;
    - n47 ( u_ingest/word[46] Q ) ( u_ingest/word[47] SCD ) ;
    - n48 ( u_ingest/word[47] Q ) ( u_ring/u_main_reset_indication/first SCD ) ;
    - n49 ( u_ring/u_main_reset_indication/first Q ) ( u_ring/u_main_reset_indication/q SCD ) ( u_ring/u_main_reset_indication/q D ) ;
    - n50 ( u_ring/u_main_reset_indication/q Q ) ( scan_lockup_0 D ) ;
    - n51 ( scan_lockup_0 Q ) ( u_track/word[0] SCD ) ;
    - n52 ( u_track/word[0] Q ) ( u_track/word[1] SCD ) ;
    - n53 ( u_track/word[1] Q ) ( u_track/word[2] SCD ) ;
    - n54 ( u_track/word[2] Q ) ( u_track/word[3] SCD ) ;
    - n55 ( u_track/word[3] Q ) ( u_track/word[4] SCD ) ;
    - n56 ( u_track/word[4] Q ) ( u_track/word[5] SCD ) ;
    - n57 ( u_track/word[5] Q ) ( u_track/word[6] SCD ) ;
    - n58 ( u_track/word[6] Q ) ( u_track/word[7] SCD ) ;
    - n59 ( u_track/word[7] Q ) ( u_track/word[8] SCD ) ;
    - n60 ( u_track/word[8] Q ) ( u_track/word[9] SCD ) ;
    - n61 ( u_track/word[9] Q ) ( u_track/word[10] SCD ) ;
    - n62 ( u_track/word[10] Q ) ( u_track/word[11] SCD ) ;
    - n63 ( u_track/word[11] Q ) ( u_track/word[12] SCD ) ;
    - n64 ( u_track/word[12] Q ) ( u_track/word[13] SCD ) ;
    - n65 ( u_track/word[13] Q ) ( u_track/word[14] SCD ) ;
    - n66 ( u_track/word[14] Q ) ( u_track/word[15] SCD ) ;
    - n67 ( u_track/word[15] Q ) ( u_track/word[16] SCD ) ;
    - n68 ( u_track/word[16] Q ) ( u_track/word[17] SCD ) ;
    - n69 ( u_track/word[17] Q ) ( u_track/word[18] SCD ) ;
    - n70 ( u_track/word[18] Q ) ( u_track/word[19] SCD ) ;
    - n71 ( u_track/word[19] Q ) ( u_track/word[20] SCD ) ;
    - n72 ( u_track/word[20] Q ) ( u_track/word[21] SCD ) ;
    - n73 ( u_track/word[21] Q ) ( u_track/word[22] SCD ) ;
    - n74 ( u_track/word[22] Q ) ( u_track/word[23] SCD ) ;
    - n75 ( u_track/word[23] Q ) ( u_track/word[24] SCD ) ;
    - n76 ( u_track/word[24] Q ) ( u_track/word[25] SCD ) ;
    - n77 ( u_track/word[25] Q ) ( u_track/word[26] SCD ) ;
    - n78 ( u_track/word[26] Q ) ( u_track/word[27] SCD ) ;
    - n79 ( u_track/word[27] Q ) ( u_track/word[28] SCD ) ;
    - n80 ( u_track/word[28] Q ) ( u_track/word[29] SCD ) ;
    - n81 ( u_track/word[29] Q ) ( u_track/word[30] SCD ) ;
    - n82 ( u_track/word[30] Q ) ( u_track/word[31] SCD ) ;
    - n83 ( u_track/word[31] Q ) ( u_track/word[32] SCD ) ;
    - n84 ( u_track/word[32] Q ) ( u_track/word[33] SCD ) ;
    - n85 ( u_track/word[33] Q ) ( u_track/word[34] SCD ) ;
    - n86 ( u_track/word[34] Q ) ( u_track/word[35] SCD ) ;
    - n87 ( u_track/word[35] Q ) ( u_track/word[36] SCD ) ;
    - n88 ( u_track/word[36] Q ) ( u_track/word[37] SCD ) ;
    - n89 ( u_track/word[37] Q ) ( u_track/word[38] SCD ) ;
    - n90 ( u_track/word[38] Q ) ( u_track/word[39] SCD ) ;
    - n91 ( u_track/word[39] Q ) ( u_track/word[40] SCD ) ;
    - n92 ( u_track/word[40] Q ) ( u_track/word[41] SCD ) ;
    - n93 ( u_track/word[41] Q ) ( u_track/word[42] SCD ) ;
    - n94 ( u_track/word[42] Q ) ( u_track/word[43] SCD ) ;
    - n95 ( u_track/word[43] Q ) ( u_track/word[44] SCD ) ;
    - n96 ( u_track/word[44] Q ) ( u_track/word[45] SCD ) ;
    - n97 ( u_track/word[45] Q ) ( u_track/word[46] SCD ) ;
    - n98 ( u_track/word[46] Q ) ( u_track/word[47] SCD ) ;
    - n99 ( u_track/word[47] Q ) ( u_track/word[48] SCD ) ;
    - n100 ( u_track/word[48] Q ) ( u_track/word[49] SCD ) ;
    - scan_out[0] ( u_track/word[49] Q ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_combiner/word[0] SCD ) ;
    - n103 ( u_combiner/word[0] Q ) ( u_combiner/word[1] SCD ) ;
    - n104 ( u_combiner/word[1] Q ) ( u_combiner/word[2] SCD ) ;
    - n105 ( u_combiner/word[2] Q ) ( u_combiner/word[3] SCD ) ;
    - n106 ( u_combiner/word[3] Q ) ( u_combiner/word[4] SCD ) ;
    - n107 ( u_combiner/word[4] Q ) ( u_combiner/word[5] SCD ) ;
    - n108 ( u_combiner/word[5] Q ) ( u_combiner/word[6] SCD ) ;
    - n109 ( u_combiner/word[6] Q ) ( u_combiner/word[7] SCD ) ;
    - n110 ( u_combiner/word[7] Q ) ( u_combiner/word[8] SCD ) ;
    - n111 ( u_combiner/word[8] Q ) ( u_combiner/word[9] SCD ) ;
    - n112 ( u_combiner/word[9] Q ) ( u_combiner/word[10] SCD ) ;
    - n113 ( u_combiner/word[10] Q ) ( u_combiner/word[11] SCD ) ;
    - n114 ( u_combiner/word[11] Q ) ( u_combiner/word[12] SCD ) ;
    - n115 ( u_combiner/word[12] Q ) ( u_combiner/word[13] SCD ) ;
    - n116 ( u_combiner/word[13] Q ) ( u_combiner/word[14] SCD ) ;
    - n117 ( u_combiner/word[14] Q ) ( u_combiner/word[15] SCD ) ;
    - n118 ( u_combiner/word[15] Q ) ( u_combiner/word[16] SCD ) ;
    - n119 ( u_combiner/word[16] Q ) ( u_combiner/word[17] SCD ) ;
    - n120 ( u_combiner/word[17] Q ) ( u_combiner/word[18] SCD ) ;
    - n121 ( u_combiner/word[18] Q ) ( u_combiner/word[19] SCD ) ;
    - n122 ( u_combiner/word[19] Q ) ( u_combiner/word[20] SCD ) ;
    - n123 ( u_combiner/word[20] Q ) ( u_combiner/word[21] SCD ) ;
    - n124 ( u_combiner/word[21] Q ) ( u_combiner/word[22] SCD ) ;
    - n125 ( u_combiner/word[22] Q ) ( u_combiner/word[23] SCD ) ;
    - n126 ( u_combiner/word[23] Q ) ( u_combiner/word[24] SCD ) ;
    - n127 ( u_combiner/word[24] Q ) ( u_combiner/word[25] SCD ) ;
    - n128 ( u_combiner/word[25] Q ) ( u_combiner/word[26] SCD ) ;
    - n129 ( u_combiner/word[26] Q ) ( u_combiner/word[27] SCD ) ;
    - n130 ( u_combiner/word[27] Q ) ( u_combiner/word[28] SCD ) ;
    - n131 ( u_combiner/word[28] Q ) ( u_combiner/word[29] SCD ) ;
    - n132 ( u_combiner/word[29] Q ) ( u_combiner/word[30] SCD ) ;
    - n133 ( u_combiner/word[30] Q ) ( u_combiner/word[31] SCD ) ;
    - n134 ( u_combiner/word[31] Q ) ( u_combiner/word[32] SCD ) ;
    - n135 ( u_combiner/word[32] Q ) ( u_combiner/word[33] SCD ) ;
    - n136 ( u_combiner/word[33] Q ) ( u_combiner/word[34] SCD ) ;
    - n137 ( u_combiner/word[34] Q ) ( u_combiner/word[35] SCD ) ;
    - n138 ( u_combiner/word[35] Q ) ( u_combiner/word[36] SCD ) ;
    - n139 ( u_combiner/word[36] Q ) ( u_combiner/word[37] SCD ) ;
    - n140 ( u_combiner/word[37] Q ) ( u_combiner/word[38] SCD ) ;
    - n141 ( u_combiner/word[38] Q ) ( u_combiner/word[39] SCD ) ;
    - n142 ( u_combiner/word[39] Q ) ( u_combiner/word[40] SCD ) ;
    - n143 ( u_combiner/word[40] Q ) ( u_combiner/word[41] SCD ) ;
    - n144 ( u_combiner/word[41] Q ) ( u_combiner/word[42] SCD ) ;
    - n145 ( u_combiner/word[42] Q ) ( u_combiner/word[43] SCD ) ;
    - n146 ( u_combiner/word[43] Q ) ( u_combiner/word[44] SCD ) ;
    - n147 ( u_combiner/word[44] Q ) ( u_combiner/word[45] SCD ) ;
    - n148 ( u_combiner/word[45] Q ) ( u_combiner/word[46] SCD ) ;
    - n149 ( u_combiner/word[46] Q ) ( u_combiner/word[47] SCD ) ;
    - n150 ( u_combiner/word[47] Q ) ( u_combiner/word[48] SCD ) ;
    - n151 ( u_combiner/word[48] Q ) ( u_combiner/word[49] SCD ) ;
    - n152 ( u_combiner/word[49] Q ) ( u_combiner/word[50] SCD ) ;
    - n153 ( u_combiner/word[50] Q ) ( u_combiner/word[51] SCD ) ;
    - n154 ( u_combiner/word[51] Q ) ( u_combiner/word[52] SCD ) ;
    - n155 ( u_combiner/word[52] Q ) ( u_combiner/word[53] SCD ) ;
    - n156 ( u_combiner/word[53] Q ) ( u_combiner/word[54] SCD ) ;
    - n157 ( u_combiner/word[54] Q ) ( u_combiner/word[55] SCD ) ;
    - n158 ( u_combiner/word[55] Q ) ( u_combiner/word[56] SCD ) ;
    - n159 ( u_combiner/word[56] Q ) ( u_combiner/word[57] SCD ) ;
    - n160 ( u_combiner/word[57] Q ) ( u_combiner/word[58] SCD ) ;
    - n161 ( u_combiner/word[58] Q ) ( u_combiner/word[59] SCD ) ;
    - n162 ( u_combiner/word[59] Q ) ( hold1 A ) ;
    - n163 ( hold1 X ) ( u_estimator/word[0] SCD ) ;
    - n164 ( u_estimator/word[0] Q ) ( u_estimator/word[1] SCD ) ;
    - n165 ( u_estimator/word[1] Q ) ( u_estimator/word[2] SCD ) ;
    - n166 ( u_estimator/word[2] Q ) ( u_estimator/word[3] SCD ) ;
    - n167 ( u_estimator/word[3] Q ) ( u_estimator/word[4] SCD ) ;
    - n168 ( u_estimator/word[4] Q ) ( u_estimator/word[5] SCD ) ;
    - n169 ( u_estimator/word[5] Q ) ( u_estimator/word[6] SCD ) ;
    - n170 ( u_estimator/word[6] Q ) ( u_estimator/word[7] SCD ) ;
    - n171 ( u_estimator/word[7] Q ) ( u_estimator/word[8] SCD ) ;
    - n172 ( u_estimator/word[8] Q ) ( u_estimator/word[9] SCD ) ;
    - n173 ( u_estimator/word[9] Q ) ( u_estimator/word[10] SCD ) ;
    - n174 ( u_estimator/word[10] Q ) ( u_estimator/word[11] SCD ) ;
    - n175 ( u_estimator/word[11] Q ) ( u_estimator/word[12] SCD ) ;
    - n176 ( u_estimator/word[12] Q ) ( u_estimator/word[13] SCD ) ;
    - n177 ( u_estimator/word[13] Q ) ( u_estimator/word[14] SCD ) ;
    - n178 ( u_estimator/word[14] Q ) ( u_estimator/word[15] SCD ) ;
    - n179 ( u_estimator/word[15] Q ) ( u_estimator/word[16] SCD ) ;
    - n180 ( u_estimator/word[16] Q ) ( u_estimator/word[17] SCD ) ;
    - n181 ( u_estimator/word[17] Q ) ( u_estimator/word[18] SCD ) ;
    - n182 ( u_estimator/word[18] Q ) ( u_estimator/word[19] SCD ) ;
    - n183 ( u_estimator/word[19] Q ) ( u_estimator/word[20] SCD ) ;
    - n184 ( u_estimator/word[20] Q ) ( u_estimator/word[21] SCD ) ;
    - n185 ( u_estimator/word[21] Q ) ( u_estimator/word[22] SCD ) ;
    - n186 ( u_estimator/word[22] Q ) ( u_estimator/word[23] SCD ) ;
    - n187 ( u_estimator/word[23] Q ) ( u_estimator/word[24] SCD ) ;
    - n188 ( u_estimator/word[24] Q ) ( u_estimator/word[25] SCD ) ;
    - n189 ( u_estimator/word[25] Q ) ( u_estimator/word[26] SCD ) ;
    - n190 ( u_estimator/word[26] Q ) ( u_estimator/word[27] SCD ) ;
    - n191 ( u_estimator/word[27] Q ) ( u_estimator/word[28] SCD ) ;
    - n192 ( u_estimator/word[28] Q ) ( u_estimator/word[29] SCD ) ;
    - n193 ( u_estimator/word[29] Q ) ( u_estimator/word[30] SCD ) ;
    - n194 ( u_estimator/word[30] Q ) ( u_estimator/word[31] SCD ) ;
    - n195 ( u_estimator/word[31] Q ) ( u_estimator/word[32] SCD ) ;
    - n196 ( u_estimator/word[32] Q ) ( u_estimator/word[33] SCD ) ;
    - n197 ( u_estimator/word[33] Q ) ( u_estimator/word[34] SCD ) ;
    - n198 ( u_estimator/word[34] Q ) ( u_estimator/word[35] SCD ) ;
    - n199 ( u_estimator/word[35] Q ) ( u_estimator/word[36] SCD ) ;
    - n200 ( u_estimator/word[36] Q ) ( u_estimator/word[37] SCD ) ;
    - n201 ( u_estimator/word[37] Q ) ( u_estimator/word[38] SCD ) ;
    - n202 ( u_estimator/word[38] Q ) ( u_estimator/word[39] SCD ) ;
    - n203 ( u_estimator/word[39] Q ) ( u_estimator/word[40] SCD ) ;
    - n204 ( u_estimator/word[40] Q ) ( u_estimator/word[41] SCD ) ;
    - scan_out[1] ( u_estimator/word[41] Q ) ( PIN scan_out[1] ) ;
END NETS
END DESIGN
