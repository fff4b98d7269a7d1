# Outline of 1.575 to 1, one cell, and a pixel pin on the east edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN arundo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2401440 1534680 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4961 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1519560 FS DO 4961 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - u_pix_in.port_valid_q$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 20160 11340 ) N ;
END COMPONENTS
PINS 3 ;
    - s_pix_tvalid + NET s_pix_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 2401440 700000 ) N ;
    - m_res_tvalid + NET m_res_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 2401440 300000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -100 ) ( 100 100 ) + PLACED ( 300000 0 ) N ;
END PINS
NETS 3 ;
    - s_pix_tvalid ( PIN s_pix_tvalid ) ( u_pix_in.port_valid_q$_DFF_P_ D ) ;
    - m_res_tvalid ( PIN m_res_tvalid ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_pix_in.port_valid_q$_DFF_P_ SCD ) ;
END NETS
END DESIGN
