VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sched ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 5 ;
    - logic_nand sg13g2_nand2_1 + PLACED ( 10080 11340 ) N ;
    - logic_inv sg13g2_inv_1 + PLACED ( 20160 11340 ) N ;
    - logic_flop sg13g2_sdfrbpq_1 + PLACED ( 30240 15120 ) FS ;
    - spare_000_tielo_0 sg13g2_tielo + PLACED ( 50400 11340 ) N ;
    - spare_000_nor2_1_0 sg13g2_nor2_1 + PLACED ( 52800 11340 ) N ;
END COMPONENTS
NETS 4 ;
    - a ( logic_nand Y ) ( logic_inv A ) ;
    - b ( logic_inv Y ) ( logic_flop D ) ;
    - c ( logic_flop Q ) ( logic_nand A ) ;
    - spare_000_low_0 ( spare_000_tielo_0 L_LO ) ( spare_000_nor2_1_0 A ) ( spare_000_nor2_1_0 B ) ( logic_nand B ) ;
END NETS
END DESIGN
