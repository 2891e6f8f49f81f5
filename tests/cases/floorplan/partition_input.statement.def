VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channel_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1100000 1230000 ) ;
ROW ROW_0 CoreSite 2400 3780 N DO 2281 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2400 1220940 FS DO 2281 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
- u_image0 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 40740 1101080 ) N ;
- u_ring0 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 643140 1025480 ) N ;
- u_image1 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 40740 836480 ) N ;
- u_ring1 RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 643140 764660 ) N ;
- u_chain0_a sg13g2_sdfrbpq_1 + PLACED ( 200000 100000 ) N ;
- u_chain0_b sg13g2_sdfrbpq_1 + PLACED ( 220000 100000 ) N ;
- scan_lockup_0 sg13g2_dllrq_1 + PLACED ( 240000 100000 ) N ;
- u_buffer0 sg13g2_buf_1 + PLACED ( 210000 100000 ) N ;
- u_chain1_a sg13g2_sdfrbpq_1 + PLACED ( 800000 100000 ) N ;
- u_chain1_b sg13g2_sdfrbpq_1 + PLACED ( 820000 100000 ) N ;
- scan_lockup_1 sg13g2_dllrq_1 + PLACED ( 840000 100000 ) N ;
- u_buffer1 sg13g2_buf_1 + PLACED ( 810000 100000 ) N ;
- u_cut
END COMPONENTS
PINS 8 ;
- pad_in[0] + NET pad_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -400 -150 ) ( 400 150 ) + FIXED ( 400 100000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -400 -150 ) ( 400 150 ) + FIXED ( 400 120000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -400 -150 ) ( 400 150 ) + FIXED ( 400 140000 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -150 -400 ) ( 150 400 ) + FIXED ( 1040000 400 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -150 -400 ) ( 150 400 ) + FIXED ( 1020000 400 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -150 -400 ) ( 150 400 ) + FIXED ( 1000000 400 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER TopMetal1 ( -2000 -300000 ) ( 2000 300000 ) + FIXED ( 900000 370000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + PORT + LAYER TopMetal1 ( -2000 -300000 ) ( 2000 300000 ) + FIXED ( 900000 370000 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( PIN VDD ) + ROUTED Metal5 2000 + SHAPE STRIPE ( 10000 10000 ) ( 400000 10000 ) NEW TopMetal1 2000 + SHAPE STRIPE ( 10000 10000 ) ( 400000 10000 ) + USE POWER ;
- VSS ( PIN VSS ) + ROUTED Metal5 2000 + SHAPE STRIPE ( 10000 10000 ) ( 400000 10000 ) NEW TopMetal1 2000 + SHAPE STRIPE ( 10000 10000 ) ( 400000 10000 ) + USE GROUND ;
END SPECIALNETS
NETS 10 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_chain0_a SCD ) + USE SIGNAL ;
- chain0_a ( u_chain0_a Q ) ( u_buffer0 A ) + USE SIGNAL ;
- chain0_buffered ( u_buffer0 X ) ( u_chain0_b SCD ) + USE SIGNAL ;
- chain0_b ( u_chain0_b Q ) ( scan_lockup_0 D ) + USE SIGNAL ;
- scan_out[0] ( scan_lockup_0 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( u_chain1_a SCD ) + USE SIGNAL ;
- chain1_a ( u_chain1_a Q ) ( u_buffer1 A ) + USE SIGNAL ;
- chain1_buffered ( u_buffer1 X ) ( u_chain1_b SCD ) + USE SIGNAL ;
- chain1_b ( u_chain1_b Q ) ( scan_lockup_1 D ) + USE SIGNAL ;
- scan_out[1] ( scan_lockup_1 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
