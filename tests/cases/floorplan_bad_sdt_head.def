VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sdt_head ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1449600 997920 ) ;
ROW ROW_BOTTOM CoreSite 4800 3780 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_TOP CoreSite 4800 990360 FS DO 3000 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_deficit0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 4800 774370 ) N ;
    - u_deficit1.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 759310 774370 ) N ;
    - u_density.g_512x32.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 4800 3780 ) FS ;
    - u_zone.g_64x64.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 660320 3780 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1449240 301140 ) N ;
    - pix_data[0] + NET pix_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 225120 ) N ;
    - pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1449240 270480 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1449240 104160 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1449240 107100 ) N ;
END PINS
BLOCKAGES 5 ;
    - PLACEMENT + COMPONENT u_density.g_512x32.u_macro RECT ( 4800 3780 ) ( 431440 215120 ) ;
    - PLACEMENT + COMPONENT u_deficit0.u_macro RECT ( 4800 754370 ) ( 700290 994140 ) ;
    - PLACEMENT + COMPONENT u_zone.g_64x64.u_macro RECT ( 650320 3780 ) ( 1444800 88140 ) ;
    - PLACEMENT + SOFT RECT ( 690290 774370 ) ( 759310 994140 ) ;
    - PLACEMENT + COMPONENT u_deficit1.u_macro RECT ( 749310 754370 ) ( 1444800 994140 ) ;
END BLOCKAGES
NETS 5 ;
    - clk ( PIN clk ) ;
    - pix_data[0] ( PIN pix_data[0] ) ;
    - pix_valid ( PIN pix_valid ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
