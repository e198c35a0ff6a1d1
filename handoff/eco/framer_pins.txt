order pin              edge   layer        x_um      y_um
    1 fr_rx_valid      west   Metal3      0.500  1277.640
    2 fr_rx_path[4]    west   Metal3      0.500  1265.460
    3 fr_rx_path[3]    west   Metal3      0.500  1253.700
    4 fr_rx_path[2]    west   Metal3      0.500  1241.520
    5 fr_rx_path[1]    west   Metal3      0.500  1229.760
    6 fr_rx_path[0]    west   Metal3      0.500  1217.580
    7 fr_rx_data[7]    west   Metal3      0.500  1205.400
    8 fr_rx_data[6]    west   Metal3      0.500  1193.640
    9 fr_rx_data[5]    west   Metal3      0.500  1181.460
   10 fr_rx_data[4]    west   Metal3      0.500  1169.700
   11 fr_rx_data[3]    west   Metal3      0.500  1157.520
   12 fr_rx_data[2]    west   Metal3      0.500  1145.760
   13 fr_rx_data[1]    west   Metal3      0.500  1133.580
   14 fr_rx_data[0]    west   Metal3      0.500  1121.400
   15 fr_rclk_en[11]   west   Metal3      0.500   901.320
   16 fr_rclk_en[10]   west   Metal3      0.500   889.560
   17 fr_rclk_en[9]    west   Metal3      0.500   877.380
   18 fr_rclk_en[8]    west   Metal3      0.500   865.200
   19 fr_rclk_en[7]    west   Metal3      0.500   853.440
   20 fr_rclk_en[6]    west   Metal3      0.500   841.260
   21 fr_rclk_en[5]    west   Metal3      0.500   829.500
   22 fr_rclk_en[4]    west   Metal3      0.500   817.320
   23 fr_rclk_en[3]    west   Metal3      0.500   805.560
   24 fr_rclk_en[2]    west   Metal3      0.500   793.380
   25 fr_rclk_en[1]    west   Metal3      0.500   781.200
   26 fr_rclk_en[0]    west   Metal3      0.500   769.440
   27 fr_tx_req        west   Metal3      0.500   555.240
   28 fr_tx_path[4]    west   Metal3      0.500   543.060
   29 fr_tx_path[3]    west   Metal3      0.500   531.300
   30 fr_tx_path[2]    west   Metal3      0.500   519.120
   31 fr_tx_path[1]    west   Metal3      0.500   507.360
   32 fr_tx_path[0]    west   Metal3      0.500   495.180
   33 fr_tx_valid      west   Metal3      0.500   483.000
   34 fr_tx_data[7]    west   Metal3      0.500   471.240
   35 fr_tx_data[6]    west   Metal3      0.500   459.060
   36 fr_tx_data[5]    west   Metal3      0.500   447.300
   37 fr_tx_data[4]    west   Metal3      0.500   435.120
   38 fr_tx_data[3]    west   Metal3      0.500   423.360
   39 fr_tx_data[2]    west   Metal3      0.500   411.180
   40 fr_tx_data[1]    west   Metal3      0.500   399.000
   41 fr_tx_data[0]    west   Metal3      0.500   387.240
