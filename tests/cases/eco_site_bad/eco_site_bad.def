VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN windhoek_pcd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 2142000 ) ;
ROW ROW_0 CoreSite 1500000 1000080 N DO 288 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - clock_leaf sg13g2_buf_4 + PLACED ( 1500000 1000080 ) N ;
    - u_notch.g_stream\[0\].u_word.word\[0\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 1503840 1000080 ) N ;
    - u_notch.g_stream\[0\].u_word.word\[1\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 1520640 1000080 ) N ;
    - other_0 sg13g2_sdfrbpq_1 + PLACED ( 1537440 1000080 ) N ;
    - other_1 sg13g2_sdfrbpq_1 + PLACED ( 1554240 1000080 ) N ;
    - other_2 sg13g2_sdfrbpq_1 + PLACED ( 1571040 1000080 ) N ;
    - other_3 sg13g2_sdfrbpq_1 + PLACED ( 1587840 1000080 ) N ;
    - other_4 sg13g2_sdfrbpq_1 + PLACED ( 1604640 1000080 ) N ;
    - other_5 sg13g2_sdfrbpq_1 + PLACED ( 1621440 1000080 ) N ;
END COMPONENTS
NETS 2 ;
    - clock_leaf_net ( clock_leaf X ) ( u_notch.g_stream\[0\].u_word.word\[0\]$_DFFE_PP_ CLK ) ( u_notch.g_stream\[0\].u_word.word\[1\]$_DFFE_PP_ CLK ) ( other_0 CLK ) ( other_1 CLK ) ( other_2 CLK ) ( other_3 CLK ) ( other_4 CLK ) ( other_5 CLK ) + USE CLOCK ;
    - chain_link ( other_0 Q ) ( u_notch.g_stream\[0\].u_word.word\[1\]$_DFFE_PP_ SCD ) + USE SIGNAL ;
END NETS
END DESIGN
