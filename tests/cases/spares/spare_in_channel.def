VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000320 620550 ) ;
COMPONENTS 41 ;
    - u_ring.u_ring_bank1.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - u_ring.u_ring_bank0.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10080 293400 ) N ;
    - spare_c00_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 472800 241920 ) N ;
    - spare_c00_mux2_0 sg13g2_mux2_1 + PLACED ( 489600 241920 ) N ;
    - spare_c00_nand2_0 sg13g2_nand2_1 + PLACED ( 494400 241920 ) N ;
    - spare_c00_nand2_1 sg13g2_nand2_1 + PLACED ( 472800 245700 ) FS ;
    - spare_c00_diode_0 sg13g2_antennanp + PLACED ( 474720 245700 ) FS ;
    - spare_c00_diode_1 sg13g2_antennanp + PLACED ( 420000 245700 ) FS ;
    - spare_c00_tielo_0 sg13g2_tielo + PLACED ( 477600 245700 ) FS ;
    - spare_c00_tielo_1 sg13g2_tielo + PLACED ( 479520 245700 ) FS ;
    - spare_c00_tiehi_0 sg13g2_tiehi + PLACED ( 481440 245700 ) FS ;
    - spare_d00_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 688800 396900 ) FS ;
    - spare_d00_nand2_0 sg13g2_nand2_1 + PLACED ( 705600 396900 ) FS ;
    - spare_d00_nand2_1 sg13g2_nand2_1 + PLACED ( 707520 396900 ) FS ;
    - spare_d00_nor2_0 sg13g2_nor2_1 + PLACED ( 709440 396900 ) FS ;
    - spare_d00_o21ai_0 sg13g2_o21ai_1 + PLACED ( 688800 400680 ) N ;
    - spare_d00_a21oi_0 sg13g2_a21oi_1 + PLACED ( 691200 400680 ) N ;
    - spare_d00_xnor2_0 sg13g2_xnor2_1 + PLACED ( 693600 400680 ) N ;
    - spare_d00_mux2_0 sg13g2_mux2_1 + PLACED ( 697440 400680 ) N ;
    - spare_d00_inv_0 sg13g2_inv_1 + PLACED ( 702240 400680 ) N ;
    - spare_d00_inv_1 sg13g2_inv_1 + PLACED ( 703680 400680 ) N ;
    - spare_d00_buf4_0 sg13g2_buf_4 + PLACED ( 705120 400680 ) N ;
    - spare_d00_diode_0 sg13g2_antennanp + PLACED ( 708960 400680 ) N ;
    - spare_d00_diode_1 sg13g2_antennanp + PLACED ( 710400 400680 ) N ;
    - spare_d00_tielo_0 sg13g2_tielo + PLACED ( 688800 404460 ) FS ;
    - spare_d00_tielo_1 sg13g2_tielo + PLACED ( 690720 404460 ) FS ;
    - spare_d00_tielo_2 sg13g2_tielo + PLACED ( 692640 404460 ) FS ;
    - spare_d00_tielo_3 sg13g2_tielo + PLACED ( 694560 404460 ) FS ;
    - spare_d00_tiehi_0 sg13g2_tiehi + PLACED ( 696480 404460 ) FS ;
    - u_regs.threshold\[0\]_reg sg13g2_sdfrbpq_1 + PLACED ( 672000 442260 ) FS ;
    - u_regs.threshold\[1\]_reg sg13g2_sdfrbpq_1 + PLACED ( 691200 442260 ) FS ;
    - u_regs.threshold\[2\]_reg sg13g2_sdfrbpq_1 + PLACED ( 710400 442260 ) FS ;
    - u_regs.threshold\[3\]_reg sg13g2_sdfrbpq_1 + PLACED ( 729600 442260 ) FS ;
    - u_regs.threshold\[4\]_reg sg13g2_sdfrbpq_1 + PLACED ( 672000 446040 ) N ;
    - u_regs.threshold\[5\]_reg sg13g2_sdfrbpq_1 + PLACED ( 691200 446040 ) N ;
    - u_regs.threshold\[6\]_reg sg13g2_sdfrbpq_1 + PLACED ( 710400 446040 ) N ;
    - u_regs.threshold\[7\]_reg sg13g2_sdfrbpq_1 + PLACED ( 729600 446040 ) N ;
    - clkbuf_0_clk_core sg13g2_buf_16 + PLACED ( 600000 419580 ) FS ;
    - clkbuf_leaf_0_clk_core sg13g2_buf_16 + PLACED ( 680160 434700 ) FS ;
    - clkbuf_leaf_1_clk_core sg13g2_buf_16 + PLACED ( 720000 434700 ) FS ;
    - clkload0 sg13g2_buf_16 + PLACED ( 760320 438480 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 600000 500 ) N ;
END PINS
NETS 12 ;
    - spare_c00_low_0 ( spare_c00_tielo_0 L_LO ) ( spare_c00_flop_0 CLK ) ( spare_c00_flop_0 D ) ( spare_c00_flop_0 RESET_B ) ( spare_c00_flop_0 SCD ) ( spare_c00_flop_0 SCE ) ( spare_c00_mux2_0 A0 ) ( spare_c00_mux2_0 A1 ) ( spare_c00_mux2_0 S ) + USE SIGNAL ;
    - spare_c00_low_1 ( spare_c00_tielo_1 L_LO ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) ( spare_c00_nand2_1 A ) ( spare_c00_nand2_1 B ) ( spare_c00_diode_0 A ) ( spare_c00_diode_1 A ) + USE SIGNAL ;
    - spare_d00_low_0 ( spare_d00_tielo_0 L_LO ) ( spare_d00_flop_0 CLK ) ( spare_d00_flop_0 D ) ( spare_d00_flop_0 RESET_B ) ( spare_d00_flop_0 SCD ) ( spare_d00_flop_0 SCE ) ( spare_d00_nand2_0 A ) ( spare_d00_nand2_0 B ) ( spare_d00_nand2_1 A ) + USE SIGNAL ;
    - spare_d00_low_1 ( spare_d00_tielo_1 L_LO ) ( spare_d00_nand2_1 B ) ( spare_d00_nor2_0 A ) ( spare_d00_nor2_0 B ) ( spare_d00_o21ai_0 A1 ) ( spare_d00_o21ai_0 A2 ) ( spare_d00_o21ai_0 B1 ) ( spare_d00_a21oi_0 A1 ) ( spare_d00_a21oi_0 A2 ) + USE SIGNAL ;
    - spare_d00_low_2 ( spare_d00_tielo_2 L_LO ) ( spare_d00_a21oi_0 B1 ) ( spare_d00_xnor2_0 A ) ( spare_d00_xnor2_0 B ) ( spare_d00_mux2_0 A0 ) ( spare_d00_mux2_0 A1 ) ( spare_d00_mux2_0 S ) ( spare_d00_inv_0 A ) ( spare_d00_inv_1 A ) + USE SIGNAL ;
    - spare_d00_low_3 ( spare_d00_tielo_3 L_LO ) ( spare_d00_buf4_0 A ) ( spare_d00_diode_0 A ) ( spare_d00_diode_1 A ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK ;
    - clknet_0_clk_core ( clkbuf_0_clk_core X ) ( clkbuf_leaf_0_clk_core A ) ( clkbuf_leaf_1_clk_core A ) + USE CLOCK ;
    - clknet_leaf_0_clk_core ( clkbuf_leaf_0_clk_core X ) ( u_regs.threshold\[0\]_reg CLK ) ( u_regs.threshold\[1\]_reg CLK ) ( u_regs.threshold\[2\]_reg CLK ) ( u_regs.threshold\[3\]_reg CLK ) ( u_regs.threshold\[4\]_reg CLK ) ( u_regs.threshold\[5\]_reg CLK ) + USE CLOCK ;
    - clknet_leaf_1_clk_core ( clkbuf_leaf_1_clk_core X ) ( u_regs.threshold\[6\]_reg CLK ) ( u_regs.threshold\[7\]_reg CLK ) ( clkload0 A ) + USE CLOCK ;
    - spare_c00_high_0 ( spare_c00_tiehi_0 L_HI ) + USE SIGNAL ;
    - spare_d00_high_0 ( spare_d00_tiehi_0 L_HI ) + USE SIGNAL ;
END NETS
END DESIGN
