# ECO count case: ring bank 2 moved and turned, 1 of 12 cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2736000 1719900 ) ;
ROW ROW_0 CoreSite 10080 291060 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_context.u_context_ram.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 834720 11340 ) FS ;
    - u_ring.u_ring_bank0.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 294840 ) N ;
    - u_ring.u_ring_bank1.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - u_ring.u_ring_bank2.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1000080 600000 ) W ;
    - u_ring.u_ring_bank3.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 529200 ) FS ;
    - u_ring.u_ring_bank4.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1330560 ) N ;
    - u_ring.u_ring_bank5.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1047060 ) FS ;
    - u_search.u_cand_ram0.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1941120 1515780 ) N ;
    - u_search.u_cand_ram1.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1941120 1232280 ) FS ;
    - u_search.u_score_ram0.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 2309280 997920 ) N ;
    - u_search.u_score_ram1.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 2309280 714420 ) FS ;
    - u_xprod.u_xprod_ram.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1941120 11340 ) FS ;
END COMPONENTS
PINS 4 ;
    - aid_valid + NET aid_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 240240 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 760200 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 960000 1719400 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 1785120 500 ) N ;
END PINS
END DESIGN
