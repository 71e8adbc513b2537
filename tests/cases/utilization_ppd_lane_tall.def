# ==============================================================================
#  utilization_ppd_lane_tall.def
#  Outline turned with its long edge west
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ppd_lane ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 1481760 2370240 ) ;

ROW ROW_0 CoreSite 11520 11340 N DO 3039 BY 1 STEP 480 0 ;
ROW ROW_619 CoreSite 11520 2351160 FS DO 3039 BY 1 STEP 480 0 ;

COMPONENTS 14 ;
- lane_0 RM_IHPSG13_2P_256x16_c2_bm_bist ;
- lane_1 RM_IHPSG13_2P_256x16_c2_bm_bist ;
- lane_2 RM_IHPSG13_2P_256x16_c2_bm_bist ;
- lane_3 RM_IHPSG13_2P_256x16_c2_bm_bist ;
- lane_4 RM_IHPSG13_2P_256x16_c2_bm_bist ;
- lane_5 RM_IHPSG13_2P_256x16_c2_bm_bist ;
- lane_6 RM_IHPSG13_2P_256x16_c2_bm_bist ;
- lane_7 RM_IHPSG13_2P_256x16_c2_bm_bist ;
- lane_8 RM_IHPSG13_2P_256x16_c2_bm_bist ;
- lane_9 RM_IHPSG13_2P_256x16_c2_bm_bist ;
- lane_10 RM_IHPSG13_2P_256x16_c2_bm_bist ;
- lane_11 RM_IHPSG13_2P_256x16_c2_bm_bist ;
- context RM_IHPSG13_1P_256x64_c2_bm_bist ;
- plan RM_IHPSG13_1P_256x48_c2_bm_bist ;
END COMPONENTS

END DESIGN
