VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN elbe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 3452000 ) ;
ROW ROW_0 CoreSite 378000 378000 N DO 4675 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 378000 3069360 FS DO 4675 BY 1 STEP 480 0 ;
COMPONENTS 100 ;
- g_pair\[0\].u_pair channel_pair + FIXED ( 380160 1842180 ) N ;
- g_pair\[1\].u_pair channel_pair + FIXED ( 380160 380360 ) FS ;
- g_pair\[2\].u_pair channel_pair + FIXED ( 1520160 1842180 ) FN ;
- g_pair\[3\].u_pair channel_pair + FIXED ( 1520160 380360 ) S ;
- u_staging0 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 380000 1721400 ) N ;
- u_staging1 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2203360 1721400 ) N ;
- u_pad_chan_io_0 sg13g2_IOPadInOut30mA + FIXED ( 140000 2972000 ) FW ;
- u_pad_chan_io_8 sg13g2_IOPadInOut30mA + FIXED ( 140000 400000 ) FW ;
- u_pad_chan_io_1 sg13g2_IOPadInOut30mA + FIXED ( 140000 2892000 ) FW ;
- u_pad_chan_io_9 sg13g2_IOPadInOut30mA + FIXED ( 140000 480000 ) FW ;
- u_pad_chan_io_2 sg13g2_IOPadInOut30mA + FIXED ( 140000 2812000 ) FW ;
- u_pad_chan_io_10 sg13g2_IOPadInOut30mA + FIXED ( 140000 560000 ) FW ;
- u_pad_chan_io_3 sg13g2_IOPadInOut30mA + FIXED ( 140000 2732000 ) FW ;
- u_pad_chan_io_11 sg13g2_IOPadInOut30mA + FIXED ( 140000 640000 ) FW ;
- u_pad_chan_io_4 sg13g2_IOPadInOut30mA + FIXED ( 140000 2652000 ) FW ;
- u_pad_chan_io_12 sg13g2_IOPadInOut30mA + FIXED ( 140000 720000 ) FW ;
- u_pad_chan_io_5 sg13g2_IOPadInOut30mA + FIXED ( 140000 2572000 ) FW ;
- u_pad_chan_io_13 sg13g2_IOPadInOut30mA + FIXED ( 140000 800000 ) FW ;
- u_pad_chan_io_6 sg13g2_IOPadInOut30mA + FIXED ( 140000 2492000 ) FW ;
- u_pad_chan_io_14 sg13g2_IOPadInOut30mA + FIXED ( 140000 880000 ) FW ;
- u_pad_chan_io_7 sg13g2_IOPadInOut30mA + FIXED ( 140000 2412000 ) FW ;
- u_pad_chan_io_15 sg13g2_IOPadInOut30mA + FIXED ( 140000 960000 ) FW ;
- u_pad_iovdd_west sg13g2_IOPadIOVdd + FIXED ( 140000 1060000 ) FW ;
- u_pad_iovss_west sg13g2_IOPadIOVss + FIXED ( 140000 1477333 ) FW ;
- u_pad_vdd_west sg13g2_IOPadVdd + FIXED ( 140000 1894667 ) FW ;
- u_pad_vss_west sg13g2_IOPadVss + FIXED ( 140000 2312000 ) FW ;
- u_pad_chan_io_16 sg13g2_IOPadInOut30mA + FIXED ( 2680000 2972000 ) W ;
- u_pad_chan_io_24 sg13g2_IOPadInOut30mA + FIXED ( 2680000 400000 ) W ;
- u_pad_chan_io_17 sg13g2_IOPadInOut30mA + FIXED ( 2680000 2892000 ) W ;
- u_pad_chan_io_25 sg13g2_IOPadInOut30mA + FIXED ( 2680000 480000 ) W ;
- u_pad_chan_io_18 sg13g2_IOPadInOut30mA + FIXED ( 2680000 2812000 ) W ;
- u_pad_chan_io_26 sg13g2_IOPadInOut30mA + FIXED ( 2680000 560000 ) W ;
- u_pad_chan_io_19 sg13g2_IOPadInOut30mA + FIXED ( 2680000 2732000 ) W ;
- u_pad_chan_io_27 sg13g2_IOPadInOut30mA + FIXED ( 2680000 640000 ) W ;
- u_pad_chan_io_20 sg13g2_IOPadInOut30mA + FIXED ( 2680000 2652000 ) W ;
- u_pad_chan_io_28 sg13g2_IOPadInOut30mA + FIXED ( 2680000 720000 ) W ;
- u_pad_chan_io_21 sg13g2_IOPadInOut30mA + FIXED ( 2680000 2572000 ) W ;
- u_pad_chan_io_29 sg13g2_IOPadInOut30mA + FIXED ( 2680000 800000 ) W ;
- u_pad_chan_io_22 sg13g2_IOPadInOut30mA + FIXED ( 2680000 2492000 ) W ;
- u_pad_chan_io_30 sg13g2_IOPadInOut30mA + FIXED ( 2680000 880000 ) W ;
- u_pad_chan_io_23 sg13g2_IOPadInOut30mA + FIXED ( 2680000 2412000 ) W ;
- u_pad_chan_io_31 sg13g2_IOPadInOut30mA + FIXED ( 2680000 960000 ) W ;
- u_pad_iovdd_east sg13g2_IOPadIOVdd + FIXED ( 2680000 1060000 ) W ;
- u_pad_iovss_east sg13g2_IOPadIOVss + FIXED ( 2680000 1477333 ) W ;
- u_pad_vdd_east sg13g2_IOPadVdd + FIXED ( 2680000 1894667 ) W ;
- u_pad_vss_east sg13g2_IOPadVss + FIXED ( 2680000 2312000 ) W ;
- u_pad_spi_sclk sg13g2_IOPadIn + FIXED ( 1060000 3132000 ) FS ;
- u_pad_spi_cs_n sg13g2_IOPadIn + FIXED ( 1140000 3132000 ) FS ;
- u_pad_spi_mosi sg13g2_IOPadIn + FIXED ( 1220000 3132000 ) FS ;
- u_pad_spi_miso sg13g2_IOPadTriOut30mA + FIXED ( 1300000 3132000 ) FS ;
- u_pad_test_mode sg13g2_IOPadIn + FIXED ( 1380000 3132000 ) FS ;
- u_pad_core_clk sg13g2_IOPadIn + FIXED ( 1460000 3132000 ) FS ;
- u_pad_rst_n sg13g2_IOPadIn + FIXED ( 1540000 3132000 ) FS ;
- u_pad_scan_en sg13g2_IOPadIn + FIXED ( 1620000 3132000 ) FS ;
- u_pad_trig_in sg13g2_IOPadIn + FIXED ( 1700000 3132000 ) FS ;
- u_pad_trig_out sg13g2_IOPadOut30mA + FIXED ( 1780000 3132000 ) FS ;
- u_pad_iovdd_north_0 sg13g2_IOPadIOVdd + FIXED ( 460000 3132000 ) FS ;
- u_pad_iovss_north_1 sg13g2_IOPadIOVss + FIXED ( 2460000 3132000 ) FS ;
- u_pad_vdd_north_2 sg13g2_IOPadVdd + FIXED ( 710000 3132000 ) FS ;
- u_pad_vss_north_3 sg13g2_IOPadVss + FIXED ( 2210000 3132000 ) FS ;
- u_pad_vdd_north_4 sg13g2_IOPadVdd + FIXED ( 960000 3132000 ) FS ;
- u_pad_vss_north_5 sg13g2_IOPadVss + FIXED ( 1960000 3132000 ) FS ;
- u_pad_iovdd_north_6 sg13g2_IOPadIOVdd + FIXED ( 1210000 3132000 ) FS ;
- u_pad_iovss_north_7 sg13g2_IOPadIOVss + FIXED ( 1710000 3132000 ) FS ;
- u_pad_vdd_north_8 sg13g2_IOPadVdd + FIXED ( 1460000 3132000 ) FS ;
- u_pad_vss_north_9 sg13g2_IOPadVss + FIXED ( 1460000 3132000 ) FS ;
- u_pad_upload_data_0 sg13g2_IOPadOut30mA + FIXED ( 780000 140000 ) N ;
- u_pad_upload_data_1 sg13g2_IOPadOut30mA + FIXED ( 860000 140000 ) N ;
- u_pad_upload_data_2 sg13g2_IOPadOut30mA + FIXED ( 940000 140000 ) N ;
- u_pad_upload_data_3 sg13g2_IOPadOut30mA + FIXED ( 1020000 140000 ) N ;
- u_pad_upload_data_4 sg13g2_IOPadOut30mA + FIXED ( 1100000 140000 ) N ;
- u_pad_upload_data_5 sg13g2_IOPadOut30mA + FIXED ( 1180000 140000 ) N ;
- u_pad_upload_data_6 sg13g2_IOPadOut30mA + FIXED ( 1260000 140000 ) N ;
- u_pad_upload_data_7 sg13g2_IOPadOut30mA + FIXED ( 1340000 140000 ) N ;
- u_pad_upload_clk sg13g2_IOPadOut30mA + FIXED ( 1420000 140000 ) N ;
- u_pad_upload_valid sg13g2_IOPadOut30mA + FIXED ( 1500000 140000 ) N ;
- u_pad_upload_data_8 sg13g2_IOPadOut30mA + FIXED ( 1580000 140000 ) N ;
- u_pad_upload_data_9 sg13g2_IOPadOut30mA + FIXED ( 1660000 140000 ) N ;
- u_pad_upload_data_10 sg13g2_IOPadOut30mA + FIXED ( 1740000 140000 ) N ;
- u_pad_upload_data_11 sg13g2_IOPadOut30mA + FIXED ( 1820000 140000 ) N ;
- u_pad_upload_data_12 sg13g2_IOPadOut30mA + FIXED ( 1900000 140000 ) N ;
- u_pad_upload_data_13 sg13g2_IOPadOut30mA + FIXED ( 1980000 140000 ) N ;
- u_pad_upload_data_14 sg13g2_IOPadOut30mA + FIXED ( 2060000 140000 ) N ;
- u_pad_upload_data_15 sg13g2_IOPadOut30mA + FIXED ( 2140000 140000 ) N ;
- u_pad_iovdd_south sg13g2_IOPadIOVdd + FIXED ( 680000 140000 ) N ;
- u_pad_iovss_south sg13g2_IOPadIOVss + FIXED ( 2240000 140000 ) N ;
- u_segment0 sg13g2_sdfrbpq_1 + PLACED ( 1460000 1630000 ) N ;
- u_segment1 sg13g2_sdfrbpq_1 + PLACED ( 1470000 1630000 ) N ;
- u_segment2 sg13g2_sdfrbpq_1 + PLACED ( 1480000 1630000 ) N ;
- u_segment3 sg13g2_sdfrbpq_1 + PLACED ( 1490000 1630000 ) N ;
- u_segment4 sg13g2_sdfrbpq_1 + PLACED ( 1500000 1630000 ) N ;
- u_segment5 sg13g2_sdfrbpq_1 + PLACED ( 1510000 1630000 ) N ;
- u_tail_buffer sg13g2_buf_1 + PLACED ( 1520000 1640000 ) N ;
- u_tail_mux sg13g2_mux2_2 + PLACED ( 1520000 1640000 ) N ;
- u_tail_inv0 sg13g2_inv_8 + PLACED ( 1520000 1640000 ) N ;
- u_tail_inv1 sg13g2_inv_8 + PLACED ( 1520000 1640000 ) N ;
- u_tail_inv2 sg13g2_inv_8 + PLACED ( 1520000 1640000 ) N ;
- u_tail_inv3 sg13g2_inv_8 + PLACED ( 1520000 1640000 ) N ;
- u_segment6 sg13g2_sdfrbpq_1 + PLACED ( 1520000 1630000 ) N ;
- u_segment7 sg13g2_sdfrbpq_1 + PLACED ( 1530000 1630000 ) N ;
END COMPONENTS
PINS 60 ;
- chan_io[0] + NET chan_io[0] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[8] + NET chan_io[8] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[1] + NET chan_io[1] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[9] + NET chan_io[9] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[2] + NET chan_io[2] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[10] + NET chan_io[10] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[3] + NET chan_io[3] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[11] + NET chan_io[11] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[4] + NET chan_io[4] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[12] + NET chan_io[12] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[5] + NET chan_io[5] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[13] + NET chan_io[13] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[6] + NET chan_io[6] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[14] + NET chan_io[14] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[7] + NET chan_io[7] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[15] + NET chan_io[15] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[16] + NET chan_io[16] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[24] + NET chan_io[24] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[17] + NET chan_io[17] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[25] + NET chan_io[25] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[18] + NET chan_io[18] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[26] + NET chan_io[26] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[19] + NET chan_io[19] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[27] + NET chan_io[27] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[20] + NET chan_io[20] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[28] + NET chan_io[28] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[21] + NET chan_io[21] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[29] + NET chan_io[29] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[22] + NET chan_io[22] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[30] + NET chan_io[30] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[23] + NET chan_io[23] + DIRECTION INOUT + USE SIGNAL ;
- chan_io[31] + NET chan_io[31] + DIRECTION INOUT + USE SIGNAL ;
- spi_sclk + NET spi_sclk + DIRECTION INPUT + USE SIGNAL ;
- spi_cs_n + NET spi_cs_n + DIRECTION INPUT + USE SIGNAL ;
- spi_mosi + NET spi_mosi + DIRECTION INPUT + USE SIGNAL ;
- spi_miso + NET spi_miso + DIRECTION OUTPUT + USE SIGNAL ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- trig_in + NET trig_in + DIRECTION INPUT + USE SIGNAL ;
- trig_out + NET trig_out + DIRECTION OUTPUT + USE SIGNAL ;
- upload_data[0] + NET upload_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
- upload_data[1] + NET upload_data[1] + DIRECTION OUTPUT + USE SIGNAL ;
- upload_data[2] + NET upload_data[2] + DIRECTION OUTPUT + USE SIGNAL ;
- upload_data[3] + NET upload_data[3] + DIRECTION OUTPUT + USE SIGNAL ;
- upload_data[4] + NET upload_data[4] + DIRECTION OUTPUT + USE SIGNAL ;
- upload_data[5] + NET upload_data[5] + DIRECTION OUTPUT + USE SIGNAL ;
- upload_data[6] + NET upload_data[6] + DIRECTION OUTPUT + USE SIGNAL ;
- upload_data[7] + NET upload_data[7] + DIRECTION OUTPUT + USE SIGNAL ;
- upload_clk + NET upload_clk + DIRECTION OUTPUT + USE SIGNAL ;
- upload_valid + NET upload_valid + DIRECTION OUTPUT + USE SIGNAL ;
- upload_data[8] + NET upload_data[8] + DIRECTION OUTPUT + USE SIGNAL ;
- upload_data[9] + NET upload_data[9] + DIRECTION OUTPUT + USE SIGNAL ;
- upload_data[10] + NET upload_data[10] + DIRECTION OUTPUT + USE SIGNAL ;
- upload_data[11] + NET upload_data[11] + DIRECTION OUTPUT + USE SIGNAL ;
- upload_data[12] + NET upload_data[12] + DIRECTION OUTPUT + USE SIGNAL ;
- upload_data[13] + NET upload_data[13] + DIRECTION OUTPUT + USE SIGNAL ;
- upload_data[14] + NET upload_data[14] + DIRECTION OUTPUT + USE SIGNAL ;
- upload_data[15] + NET upload_data[15] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
- VDD ( PIN VDD ) + ROUTED TopMetal1 2000 + SHAPE STRIPE ( 10000 10000 ) ( 400000 10000 ) NEW TopMetal2 2000 + SHAPE STRIPE ( 10000 10000 ) ( 400000 10000 ) + USE POWER ;
- VSS ( PIN VSS ) + ROUTED TopMetal1 2000 + SHAPE STRIPE ( 10000 10000 ) ( 400000 10000 ) NEW TopMetal2 2000 + SHAPE STRIPE ( 10000 10000 ) ( 400000 10000 ) + USE GROUND ;
END SPECIALNETS
NETS 90 ;
- chan_io[0] ( PIN chan_io[0] ) ( u_pad_chan_io_0 pad ) + USE SIGNAL ;
- chan_io[8] ( PIN chan_io[8] ) ( u_pad_chan_io_8 pad ) + USE SIGNAL ;
- chan_io[1] ( PIN chan_io[1] ) ( u_pad_chan_io_1 pad ) + USE SIGNAL ;
- chan_io[9] ( PIN chan_io[9] ) ( u_pad_chan_io_9 pad ) + USE SIGNAL ;
- chan_io[2] ( PIN chan_io[2] ) ( u_pad_chan_io_2 pad ) + USE SIGNAL ;
- chan_io[10] ( PIN chan_io[10] ) ( u_pad_chan_io_10 pad ) + USE SIGNAL ;
- chan_io[3] ( PIN chan_io[3] ) ( u_pad_chan_io_3 pad ) + USE SIGNAL ;
- chan_io[11] ( PIN chan_io[11] ) ( u_pad_chan_io_11 pad ) + USE SIGNAL ;
- chan_io[4] ( PIN chan_io[4] ) ( u_pad_chan_io_4 pad ) + USE SIGNAL ;
- chan_io[12] ( PIN chan_io[12] ) ( u_pad_chan_io_12 pad ) + USE SIGNAL ;
- chan_io[5] ( PIN chan_io[5] ) ( u_pad_chan_io_5 pad ) + USE SIGNAL ;
- chan_io[13] ( PIN chan_io[13] ) ( u_pad_chan_io_13 pad ) + USE SIGNAL ;
- chan_io[6] ( PIN chan_io[6] ) ( u_pad_chan_io_6 pad ) + USE SIGNAL ;
- chan_io[14] ( PIN chan_io[14] ) ( u_pad_chan_io_14 pad ) + USE SIGNAL ;
- chan_io[7] ( PIN chan_io[7] ) ( u_pad_chan_io_7 pad ) + USE SIGNAL ;
- chan_io[15] ( PIN chan_io[15] ) ( u_pad_chan_io_15 pad ) + USE SIGNAL ;
- chan_io[16] ( PIN chan_io[16] ) ( u_pad_chan_io_16 pad ) + USE SIGNAL ;
- chan_io[24] ( PIN chan_io[24] ) ( u_pad_chan_io_24 pad ) + USE SIGNAL ;
- chan_io[17] ( PIN chan_io[17] ) ( u_pad_chan_io_17 pad ) + USE SIGNAL ;
- chan_io[25] ( PIN chan_io[25] ) ( u_pad_chan_io_25 pad ) + USE SIGNAL ;
- chan_io[18] ( PIN chan_io[18] ) ( u_pad_chan_io_18 pad ) + USE SIGNAL ;
- chan_io[26] ( PIN chan_io[26] ) ( u_pad_chan_io_26 pad ) + USE SIGNAL ;
- chan_io[19] ( PIN chan_io[19] ) ( u_pad_chan_io_19 pad ) + USE SIGNAL ;
- chan_io[27] ( PIN chan_io[27] ) ( u_pad_chan_io_27 pad ) + USE SIGNAL ;
- chan_io[20] ( PIN chan_io[20] ) ( u_pad_chan_io_20 pad ) + USE SIGNAL ;
- chan_io[28] ( PIN chan_io[28] ) ( u_pad_chan_io_28 pad ) + USE SIGNAL ;
- chan_io[21] ( PIN chan_io[21] ) ( u_pad_chan_io_21 pad ) + USE SIGNAL ;
- chan_io[29] ( PIN chan_io[29] ) ( u_pad_chan_io_29 pad ) + USE SIGNAL ;
- chan_io[22] ( PIN chan_io[22] ) ( u_pad_chan_io_22 pad ) + USE SIGNAL ;
- chan_io[30] ( PIN chan_io[30] ) ( u_pad_chan_io_30 pad ) + USE SIGNAL ;
- chan_io[23] ( PIN chan_io[23] ) ( u_pad_chan_io_23 pad ) + USE SIGNAL ;
- chan_io[31] ( PIN chan_io[31] ) ( u_pad_chan_io_31 pad ) + USE SIGNAL ;
- spi_sclk ( PIN spi_sclk ) ( u_pad_spi_sclk pad ) + USE SIGNAL ;
- spi_cs_n ( PIN spi_cs_n ) ( u_pad_spi_cs_n pad ) + USE SIGNAL ;
- spi_mosi ( PIN spi_mosi ) ( u_pad_spi_mosi pad ) + USE SIGNAL ;
- spi_miso ( PIN spi_miso ) ( u_pad_spi_miso pad ) + USE SIGNAL ;
- test_mode ( PIN test_mode ) ( u_pad_test_mode pad ) + USE SIGNAL ;
- core_clk ( PIN core_clk ) ( u_pad_core_clk pad ) + USE SIGNAL ;
- rst_n ( PIN rst_n ) ( u_pad_rst_n pad ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( u_pad_scan_en pad ) + USE SIGNAL ;
- trig_in ( PIN trig_in ) ( u_pad_trig_in pad ) + USE SIGNAL ;
- trig_out ( PIN trig_out ) ( u_pad_trig_out pad ) + USE SIGNAL ;
- upload_data[0] ( PIN upload_data[0] ) ( u_pad_upload_data_0 pad ) + USE SIGNAL ;
- upload_data[1] ( PIN upload_data[1] ) ( u_pad_upload_data_1 pad ) + USE SIGNAL ;
- upload_data[2] ( PIN upload_data[2] ) ( u_pad_upload_data_2 pad ) + USE SIGNAL ;
- upload_data[3] ( PIN upload_data[3] ) ( u_pad_upload_data_3 pad ) + USE SIGNAL ;
- upload_data[4] ( PIN upload_data[4] ) ( u_pad_upload_data_4 pad ) + USE SIGNAL ;
- upload_data[5] ( PIN upload_data[5] ) ( u_pad_upload_data_5 pad ) + USE SIGNAL ;
- upload_data[6] ( PIN upload_data[6] ) ( u_pad_upload_data_6 pad ) + USE SIGNAL ;
- upload_data[7] ( PIN upload_data[7] ) ( u_pad_upload_data_7 pad ) + USE SIGNAL ;
- upload_clk ( PIN upload_clk ) ( u_pad_upload_clk pad ) + USE SIGNAL ;
- upload_valid ( PIN upload_valid ) ( u_pad_upload_valid pad ) + USE SIGNAL ;
- upload_data[8] ( PIN upload_data[8] ) ( u_pad_upload_data_8 pad ) + USE SIGNAL ;
- upload_data[9] ( PIN upload_data[9] ) ( u_pad_upload_data_9 pad ) + USE SIGNAL ;
- upload_data[10] ( PIN upload_data[10] ) ( u_pad_upload_data_10 pad ) + USE SIGNAL ;
- upload_data[11] ( PIN upload_data[11] ) ( u_pad_upload_data_11 pad ) + USE SIGNAL ;
- upload_data[12] ( PIN upload_data[12] ) ( u_pad_upload_data_12 pad ) + USE SIGNAL ;
- upload_data[13] ( PIN upload_data[13] ) ( u_pad_upload_data_13 pad ) + USE SIGNAL ;
- upload_data[14] ( PIN upload_data[14] ) ( u_pad_upload_data_14 pad ) + USE SIGNAL ;
- upload_data[15] ( PIN upload_data[15] ) ( u_pad_upload_data_15 pad ) + USE SIGNAL ;
- scan_head0 ( u_pad_chan_io_0 p2c ) ( g_pair\[0\].u_pair scan_in[0] ) + USE SIGNAL ;
- scan_body0 ( g_pair\[0\].u_pair scan_out[0] ) ( u_segment0 SCD ) + USE SIGNAL ;
- scan_tail0 ( u_segment0 Q ) ( u_pad_upload_data_0 c2p ) + USE SIGNAL ;
- scan_head1 ( u_pad_chan_io_4 p2c ) ( g_pair\[0\].u_pair scan_in[1] ) + USE SIGNAL ;
- scan_body1 ( g_pair\[0\].u_pair scan_out[1] ) ( u_segment1 SCD ) + USE SIGNAL ;
- scan_tail1 ( u_segment1 Q ) ( u_pad_upload_data_1 c2p ) + USE SIGNAL ;
- scan_head2 ( u_pad_chan_io_8 p2c ) ( g_pair\[1\].u_pair scan_in[0] ) + USE SIGNAL ;
- scan_body2 ( g_pair\[1\].u_pair scan_out[0] ) ( u_segment2 SCD ) + USE SIGNAL ;
- scan_tail2 ( u_segment2 Q ) ( u_pad_upload_data_2 c2p ) + USE SIGNAL ;
- scan_head3 ( u_pad_chan_io_12 p2c ) ( g_pair\[1\].u_pair scan_in[1] ) + USE SIGNAL ;
- scan_body3 ( g_pair\[1\].u_pair scan_out[1] ) ( u_segment3 SCD ) + USE SIGNAL ;
- scan_tail3 ( u_segment3 Q ) ( u_pad_upload_data_3 c2p ) + USE SIGNAL ;
- scan_head4 ( u_pad_chan_io_16 p2c ) ( g_pair\[2\].u_pair scan_in[0] ) + USE SIGNAL ;
- scan_body4 ( g_pair\[2\].u_pair scan_out[0] ) ( u_segment4 SCD ) + USE SIGNAL ;
- scan_tail4 ( u_segment4 Q ) ( u_pad_upload_data_4 c2p ) + USE SIGNAL ;
- scan_head5 ( u_pad_chan_io_20 p2c ) ( g_pair\[2\].u_pair scan_in[1] ) + USE SIGNAL ;
- scan_body5 ( g_pair\[2\].u_pair scan_out[1] ) ( u_segment5 SCD ) + USE SIGNAL ;
- u_tail_buffer_in ( u_segment5 Q ) ( u_tail_buffer A ) + USE SIGNAL ;
- u_tail_mux_in ( u_tail_buffer X ) ( u_tail_mux A1 ) + USE SIGNAL ;
- u_tail_inv0_in ( u_tail_mux X ) ( u_tail_inv0 A ) + USE SIGNAL ;
- u_tail_inv1_in ( u_tail_inv0 Y ) ( u_tail_inv1 A ) + USE SIGNAL ;
- u_tail_inv2_in ( u_tail_inv1 Y ) ( u_tail_inv2 A ) + USE SIGNAL ;
- u_tail_inv3_in ( u_tail_inv2 Y ) ( u_tail_inv3 A ) + USE SIGNAL ;
- scan_tail5 ( u_tail_inv3 Y ) ( u_pad_upload_data_5 c2p ) + USE SIGNAL ;
- scan_head6 ( u_pad_chan_io_24 p2c ) ( g_pair\[3\].u_pair scan_in[0] ) + USE SIGNAL ;
- scan_body6 ( g_pair\[3\].u_pair scan_out[0] ) ( u_segment6 SCD ) + USE SIGNAL ;
- scan_tail6 ( u_segment6 Q ) ( u_pad_upload_data_6 c2p ) + USE SIGNAL ;
- scan_head7 ( u_pad_chan_io_28 p2c ) ( g_pair\[3\].u_pair scan_in[1] ) + USE SIGNAL ;
- scan_body7 ( g_pair\[3\].u_pair scan_out[1] ) ( u_segment7 SCD ) + USE SIGNAL ;
- scan_tail7 ( u_segment7 Q ) ( u_pad_upload_data_7 c2p ) + USE SIGNAL ;
END NETS
END DESIGN
