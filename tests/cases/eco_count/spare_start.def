# ECO count case: the start, with one spare group's nand, tie and fill
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2736000 1719900 ) ;
COMPONENTS 5 ;
    - u_regs.margin_write_decode sg13g2_nand2_1 + PLACED ( 1200960 865620 ) N ;
    - u_regs.margin_write_sink sg13g2_inv_1 + PLACED ( 1203840 865620 ) N ;
    - spare_d07_nand2_0 sg13g2_nand2_1 + PLACED ( 1210080 869400 ) FS ;
    - spare_d07_tielo_0 sg13g2_tielo + PLACED ( 1212000 869400 ) FS ;
    - FILLER_0_1 sg13g2_fill_2 + SOURCE DIST + PLACED ( 1213920 869400 ) FS ;
END COMPONENTS
NETS 3 ;
    - spare_d07_low_0 ( spare_d07_tielo_0 L_LO ) ( spare_d07_nand2_0 A ) ( spare_d07_nand2_0 B ) + USE SIGNAL ;
    - u_regs.write_enable ( u_regs.margin_write_decode A ) + USE SIGNAL ;
    - u_regs.write_select ( u_regs.margin_write_decode Y ) ( u_regs.margin_write_sink A ) + USE SIGNAL ;
END NETS
END DESIGN
