VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN windhoek_pcd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 2142000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 6000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 2127780 FS DO 6000 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - bank_low RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 200160 400140 ) FS ;
    - bank_high RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 200160 611820 ) S ;
    - cell_in_keepout sg13g2_inv_1 + PLACED ( 2800320 102060 ) N ;
    - cell_ok sg13g2_inv_1 + PLACED ( 1500000 1000080 ) N ;
END COMPONENTS
PINS 3 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 2999900 1500000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1500000 2141900 ) N ;
    - rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -100 ) ( 100 100 )
        + PLACED ( 2999900 100000 ) N ;
END PINS
NETS 3 ;
    - in_valid ( PIN in_valid ) ( cell_ok A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - rec_valid ( PIN rec_valid ) ( cell_ok Y ) + USE SIGNAL ;
END NETS
END DESIGN
