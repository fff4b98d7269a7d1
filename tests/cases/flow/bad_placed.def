VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN arundo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 1500000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1470000 FS DO 3000 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_el0.g_512x64.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 210080 1000000 ) FS ;
    - u_el1.g_512x64.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 600000 1000000 ) N ;
    - u_pix_in.beat_valid$_DFF_P_ sg13g2_sdfrbp_1 + PLACED ( 220000 995000 ) N ;
    - u_pix_in.port_valid_q$_DFF_P_ sg13g2_dfrbp_1 + PLACED ( 20000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - s_pix_tvalid + NET s_pix_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1500000 700000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 300000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -100 ) ( 100 100 ) + PLACED ( 20000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 50000 0 ) ( 50000 1500000 ) ;
END SPECIALNETS
NETS 3 ;
    - s_pix_tvalid ( PIN s_pix_tvalid ) ( u_pix_in.port_valid_q$_DFF_P_ D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_pix_in.beat_valid$_DFF_P_ Q ) ;
END NETS
END DESIGN
