VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 100170 ) ;
COMPONENTS 14 ;
    - u_regs.chain_head\[0\]_reg sg13g2_sdfrbpq_1 + PLACED ( 20160 49140 ) FS ;
    - u_regs.chain_head\[1\]_reg sg13g2_sdfrbpq_1 + PLACED ( 39360 49140 ) FS ;
    - u_regs.chain_head\[2\]_reg sg13g2_sdfrbpq_1 + PLACED ( 58560 49140 ) FS ;
    - u_regs.chain_head\[3\]_reg sg13g2_sdfrbpq_1 + PLACED ( 77760 49140 ) FS ;
    - u_regs.chain_head\[4\]_reg sg13g2_sdfrbpq_1 + PLACED ( 96960 49140 ) FS ;
    - u_regs.chain_head\[5\]_reg sg13g2_sdfrbpq_1 + PLACED ( 116160 49140 ) FS ;
    - u_regs.chain_head\[6\]_reg sg13g2_sdfrbpq_1 + PLACED ( 135360 49140 ) FS ;
    - u_regs.chain_head\[7\]_reg sg13g2_sdfrbpq_1 + PLACED ( 154560 49140 ) FS ;
    - u_regs.chain_head\[8\]_reg sg13g2_sdfrbpq_1 + PLACED ( 173760 49140 ) FS ;
    - u_regs.chain_head\[9\]_reg sg13g2_sdfrbpq_1 + PLACED ( 192960 49140 ) FS ;
    - spare_d00_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 20160 56700 ) FS ;
    - spare_d00_tielo_0 sg13g2_tielo + PLACED ( 40320 56700 ) FS ;
    - spare_g00_flop_1 sg13g2_sdfrbpq_1 + PLACED ( 60480 56700 ) FS ;
    - spare_g00_tielo_0 sg13g2_tielo + PLACED ( 80640 56700 ) FS ;
END COMPONENTS
PINS 23 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 100000 500 ) N ;
    - clk_smp + NET clk_smp + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 120000 500 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 140000 500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 20000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 299500 20000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 25000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 299500 25000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 30000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 299500 30000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 35000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 299500 35000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 40000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 299500 40000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 45000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 299500 45000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 50000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 299500 50000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 55000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 299500 55000 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 60000 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 299500 60000 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 65000 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 299500 65000 ) N ;
END PINS
NETS 26 ;
    - clk_core ( PIN clk_core ) ( u_regs.chain_head\[0\]_reg CLK ) ( u_regs.chain_head\[1\]_reg CLK ) ( u_regs.chain_head\[2\]_reg CLK ) ( u_regs.chain_head\[3\]_reg CLK ) ( u_regs.chain_head\[4\]_reg CLK ) ( u_regs.chain_head\[5\]_reg CLK ) ( u_regs.chain_head\[6\]_reg CLK ) ( u_regs.chain_head\[7\]_reg CLK ) + USE CLOCK ;
    - clk_smp ( PIN clk_smp ) ( u_regs.chain_head\[8\]_reg CLK ) + USE CLOCK ;
    - clk_ring ( PIN clk_ring ) ( u_regs.chain_head\[9\]_reg CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_regs.chain_head\[0\]_reg SCD ) + USE SIGNAL ;
    - chain_0_link ( u_regs.chain_head\[0\]_reg Q ) ( spare_d00_flop_0 SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_d00_flop_0 Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_regs.chain_head\[1\]_reg SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_regs.chain_head\[1\]_reg Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_regs.chain_head\[2\]_reg SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_regs.chain_head\[2\]_reg Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_regs.chain_head\[3\]_reg SCD ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_regs.chain_head\[3\]_reg Q ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_regs.chain_head\[4\]_reg SCD ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_regs.chain_head\[4\]_reg Q ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_regs.chain_head\[5\]_reg SCD ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_regs.chain_head\[5\]_reg Q ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_regs.chain_head\[6\]_reg SCD ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_regs.chain_head\[6\]_reg Q ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_regs.chain_head\[7\]_reg SCD ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_regs.chain_head\[7\]_reg Q ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_regs.chain_head\[8\]_reg SCD ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_regs.chain_head\[8\]_reg Q ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_regs.chain_head\[9\]_reg SCD ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_regs.chain_head\[9\]_reg Q ) + USE SIGNAL ;
    - spare_d00_low_0 ( spare_d00_tielo_0 L_LO ) ( spare_d00_flop_0 CLK ) ( spare_d00_flop_0 D ) ( spare_d00_flop_0 RESET_B ) ( spare_d00_flop_0 SCE ) + USE SIGNAL ;
    - spare_g00_low_0 ( spare_g00_tielo_0 L_LO ) ( spare_g00_flop_1 CLK ) ( spare_g00_flop_1 D ) ( spare_g00_flop_1 RESET_B ) ( spare_g00_flop_1 SCD ) ( spare_g00_flop_1 SCE ) + USE SIGNAL ;
END NETS
END DESIGN
