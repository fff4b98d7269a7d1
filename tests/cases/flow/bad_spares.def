VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN arundo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 1500000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 3000 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - spare_1_tie1 sg13g2_tiehi + FIXED ( 100320 11340 ) N ;
    - spare_1_flop sg13g2_sdfrbpq_1 + FIXED ( 102240 11340 ) N ;
    - spare_1_nand sg13g2_nand2_1 + PLACED ( 140160 11340 ) N ;
    - spare_1_diode1 sg13g2_antennanp + FIXED ( 130080 11340 ) N ;
    - u_pix_in.port_valid_q$_DFF_P_ sg13g2_sdfrbp_1 + PLACED ( 1200000 11340 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 700000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 600000 ) N ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( spare_1_flop CLK ) ( u_pix_in.port_valid_q$_DFF_P_ CLK ) ;
    - scan_en ( PIN scan_en ) ( spare_1_flop SCE ) ;
    - spare_1_high0 ( spare_1_tie1 L_HI ) ( spare_1_flop D ) ( spare_1_flop RESET_B ) ( spare_1_nand A ) ;
    - spare_1_q ( spare_1_flop Q ) ( spare_1_flop SCD ) ;
    - stray ( spare_1_nand B ) ( spare_1_nand Y ) ( u_pix_in.port_valid_q$_DFF_P_ D ) ;
END NETS
END DESIGN
