VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN alewife_cmt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2196480 2211300 ) ;
ROW ROW_0 CoreSite 10080 241920 N DO 4534 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 2000000 N DO 4534 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - g_lane\[0\].u_lane.u_bank.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 71040 11340 ) N ;
    - g_lane\[1\].u_lane.u_bank.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 71040 643440 ) N ;
    - g_lane\[2\].u_lane.u_bank.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 793143 11340 ) FS ;
    - g_lane\[3\].u_lane.u_bank.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 793143 643440 ) N ;
    - g_lane\[4\].u_lane.u_bank.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 71040 1347780 ) FS ;
    - g_lane\[5\].u_lane.u_bank.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 71040 1979880 ) N ;
    - u_hit_store.u_ram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1340640 1010520 ) FS ;
    - u_fitter.u_pass.keep$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1800000 2000000 ) N ;
    - u_ingress.decay\[0\]$_DFFE_PP1P_ sg13g2_sdfrbpq_1 + PLACED ( 760000 100000 ) N ;
    - _000001_ sg13g2_buf_2 + PLACED ( 300000 1000000 ) N ;
END COMPONENTS
PINS 3 ;
    - hit_valid + NET hit_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 400080 500 ) N ;
    - cand_valid + NET cand_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -500 -100 ) ( 500 100 )
        + FIXED ( 1317100 1440000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1000 -10000 ) ( 1000 10000 )
        + FIXED ( 1800000 2000000 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER Metal1 RECT ( 1318080 1213860 ) ( 2196480 2211300 ) ;
    - PLACEMENT RECT ( 1307520 1202040 ) ( 2196480 2211300 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 1800000 11340 ) ( 1800000 2199960 ) ;
END SPECIALNETS
NETS 2 ;
    - hit_valid ( PIN hit_valid ) ( _000001_ A ) + USE SIGNAL ;
    - cand_valid ( PIN cand_valid ) ( u_fitter.u_pass.keep$_DFF_PP0_ Q ) + USE SIGNAL
      + ROUTED TopMetal1 ( 1317100 1440000 ) ( 1800000 * ) ;
END NETS
END DESIGN
