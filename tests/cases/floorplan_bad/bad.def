VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sched ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 800000 ) ;
COMPONENTS 4 ;
    - slice0_bank_a RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20160 22680 ) FS ;
    - slice0_bank_b RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20160 141960 ) N ;
    - chain_flop sg13g2_sdfrbpq_1 + PLACED ( 900000 700000 ) N ;
    - near_inv sg13g2_inv_1 + PLACED ( 200000 142000 ) N ;
END COMPONENTS
PINS 3 ;
    - trk_valid + NET trk_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 999900 400000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 500000 100 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 600000 100 ) N ;
END PINS
NETS 3 ;
    - trk_valid ( PIN trk_valid ) ( near_inv A ) ;
    - clk_core ( PIN clk_core ) ( chain_flop CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
