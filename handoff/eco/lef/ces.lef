VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ces
  FOREIGN ces 0 0 ;
  CLASS BLOCK ;
  SIZE 3312 BY 1670.76 ;
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  389.66 0 389.86 1 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  373.34 0 373.54 1 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  357.02 0 357.22 1 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  340.7 0 340.9 1 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  324.86 0 325.06 1 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  308.54 0 308.74 1 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  292.22 0 292.42 1 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  276.38 0 276.58 1 ;
    END
  END scan_out[7]
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  227.42 0 227.62 1 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  211.58 0 211.78 1 ;
    END
  END core_rst_n
  PIN fr_rclk_en[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 769.34 1 769.54 ;
    END
  END fr_rclk_en[0]
  PIN fr_rclk_en[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 889.46 1 889.66 ;
    END
  END fr_rclk_en[10]
  PIN fr_rclk_en[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 901.22 1 901.42 ;
    END
  END fr_rclk_en[11]
  PIN fr_rclk_en[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 781.1 1 781.3 ;
    END
  END fr_rclk_en[1]
  PIN fr_rclk_en[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 793.28 1 793.48 ;
    END
  END fr_rclk_en[2]
  PIN fr_rclk_en[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 805.46 1 805.66 ;
    END
  END fr_rclk_en[3]
  PIN fr_rclk_en[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 817.22 1 817.42 ;
    END
  END fr_rclk_en[4]
  PIN fr_rclk_en[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 829.4 1 829.6 ;
    END
  END fr_rclk_en[5]
  PIN fr_rclk_en[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 841.16 1 841.36 ;
    END
  END fr_rclk_en[6]
  PIN fr_rclk_en[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 853.34 1 853.54 ;
    END
  END fr_rclk_en[7]
  PIN fr_rclk_en[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 865.1 1 865.3 ;
    END
  END fr_rclk_en[8]
  PIN fr_rclk_en[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 877.28 1 877.48 ;
    END
  END fr_rclk_en[9]
  PIN fr_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1121.3 1 1121.5 ;
    END
  END fr_rx_data[0]
  PIN fr_rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1133.48 1 1133.68 ;
    END
  END fr_rx_data[1]
  PIN fr_rx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1145.66 1 1145.86 ;
    END
  END fr_rx_data[2]
  PIN fr_rx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1157.42 1 1157.62 ;
    END
  END fr_rx_data[3]
  PIN fr_rx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1169.6 1 1169.8 ;
    END
  END fr_rx_data[4]
  PIN fr_rx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1181.36 1 1181.56 ;
    END
  END fr_rx_data[5]
  PIN fr_rx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1193.54 1 1193.74 ;
    END
  END fr_rx_data[6]
  PIN fr_rx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1205.3 1 1205.5 ;
    END
  END fr_rx_data[7]
  PIN fr_rx_path[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1217.48 1 1217.68 ;
    END
  END fr_rx_path[0]
  PIN fr_rx_path[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1229.66 1 1229.86 ;
    END
  END fr_rx_path[1]
  PIN fr_rx_path[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1241.42 1 1241.62 ;
    END
  END fr_rx_path[2]
  PIN fr_rx_path[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1253.6 1 1253.8 ;
    END
  END fr_rx_path[3]
  PIN fr_rx_path[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1265.36 1 1265.56 ;
    END
  END fr_rx_path[4]
  PIN fr_rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1277.54 1 1277.74 ;
    END
  END fr_rx_valid
  PIN fr_tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 387.14 1 387.34 ;
    END
  END fr_tx_data[0]
  PIN fr_tx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 398.9 1 399.1 ;
    END
  END fr_tx_data[1]
  PIN fr_tx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 411.08 1 411.28 ;
    END
  END fr_tx_data[2]
  PIN fr_tx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 423.26 1 423.46 ;
    END
  END fr_tx_data[3]
  PIN fr_tx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 435.02 1 435.22 ;
    END
  END fr_tx_data[4]
  PIN fr_tx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 447.2 1 447.4 ;
    END
  END fr_tx_data[5]
  PIN fr_tx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 458.96 1 459.16 ;
    END
  END fr_tx_data[6]
  PIN fr_tx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 471.14 1 471.34 ;
    END
  END fr_tx_data[7]
  PIN fr_tx_path[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 495.08 1 495.28 ;
    END
  END fr_tx_path[0]
  PIN fr_tx_path[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 507.26 1 507.46 ;
    END
  END fr_tx_path[1]
  PIN fr_tx_path[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 519.02 1 519.22 ;
    END
  END fr_tx_path[2]
  PIN fr_tx_path[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 531.2 1 531.4 ;
    END
  END fr_tx_path[3]
  PIN fr_tx_path[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 542.96 1 543.16 ;
    END
  END fr_tx_path[4]
  PIN fr_tx_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 555.14 1 555.34 ;
    END
  END fr_tx_req
  PIN fr_tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 482.9 1 483.1 ;
    END
  END fr_tx_valid
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1085.6 3312 1085.8 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1145.66 3312 1145.86 ;
    END
  END m_axis_tdata[10]
  PIN m_axis_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1151.54 3312 1151.74 ;
    END
  END m_axis_tdata[11]
  PIN m_axis_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1157.42 3312 1157.62 ;
    END
  END m_axis_tdata[12]
  PIN m_axis_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1163.3 3312 1163.5 ;
    END
  END m_axis_tdata[13]
  PIN m_axis_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1169.6 3312 1169.8 ;
    END
  END m_axis_tdata[14]
  PIN m_axis_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1175.48 3312 1175.68 ;
    END
  END m_axis_tdata[15]
  PIN m_axis_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1181.36 3312 1181.56 ;
    END
  END m_axis_tdata[16]
  PIN m_axis_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1187.66 3312 1187.86 ;
    END
  END m_axis_tdata[17]
  PIN m_axis_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1193.54 3312 1193.74 ;
    END
  END m_axis_tdata[18]
  PIN m_axis_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1199.42 3312 1199.62 ;
    END
  END m_axis_tdata[19]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1091.48 3312 1091.68 ;
    END
  END m_axis_tdata[1]
  PIN m_axis_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1205.3 3312 1205.5 ;
    END
  END m_axis_tdata[20]
  PIN m_axis_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1211.6 3312 1211.8 ;
    END
  END m_axis_tdata[21]
  PIN m_axis_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1217.48 3312 1217.68 ;
    END
  END m_axis_tdata[22]
  PIN m_axis_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1223.36 3312 1223.56 ;
    END
  END m_axis_tdata[23]
  PIN m_axis_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1229.66 3312 1229.86 ;
    END
  END m_axis_tdata[24]
  PIN m_axis_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1235.54 3312 1235.74 ;
    END
  END m_axis_tdata[25]
  PIN m_axis_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1241.42 3312 1241.62 ;
    END
  END m_axis_tdata[26]
  PIN m_axis_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1247.3 3312 1247.5 ;
    END
  END m_axis_tdata[27]
  PIN m_axis_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1253.6 3312 1253.8 ;
    END
  END m_axis_tdata[28]
  PIN m_axis_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1259.48 3312 1259.68 ;
    END
  END m_axis_tdata[29]
  PIN m_axis_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1097.36 3312 1097.56 ;
    END
  END m_axis_tdata[2]
  PIN m_axis_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1265.36 3312 1265.56 ;
    END
  END m_axis_tdata[30]
  PIN m_axis_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1271.66 3312 1271.86 ;
    END
  END m_axis_tdata[31]
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1103.66 3312 1103.86 ;
    END
  END m_axis_tdata[3]
  PIN m_axis_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1109.54 3312 1109.74 ;
    END
  END m_axis_tdata[4]
  PIN m_axis_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1115.42 3312 1115.62 ;
    END
  END m_axis_tdata[5]
  PIN m_axis_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1121.3 3312 1121.5 ;
    END
  END m_axis_tdata[6]
  PIN m_axis_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1127.6 3312 1127.8 ;
    END
  END m_axis_tdata[7]
  PIN m_axis_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1133.48 3312 1133.68 ;
    END
  END m_axis_tdata[8]
  PIN m_axis_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1139.36 3312 1139.56 ;
    END
  END m_axis_tdata[9]
  PIN m_axis_tkeep[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1277.54 3312 1277.74 ;
    END
  END m_axis_tkeep[0]
  PIN m_axis_tkeep[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1283.42 3312 1283.62 ;
    END
  END m_axis_tkeep[1]
  PIN m_axis_tkeep[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1289.3 3312 1289.5 ;
    END
  END m_axis_tkeep[2]
  PIN m_axis_tkeep[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1295.6 3312 1295.8 ;
    END
  END m_axis_tkeep[3]
  PIN m_axis_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1301.48 3312 1301.68 ;
    END
  END m_axis_tlast
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1307.36 3312 1307.56 ;
    END
  END m_axis_tready
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 1313.66 3312 1313.86 ;
    END
  END m_axis_tvalid
  PIN ref_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  243.74 0 243.94 1 ;
    END
  END ref_clk
  PIN ref_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  260.06 0 260.26 1 ;
    END
  END ref_rst_n
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 356.9 3312 357.1 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 416.96 3312 417.16 ;
    END
  END s_axis_tdata[10]
  PIN s_axis_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 423.26 3312 423.46 ;
    END
  END s_axis_tdata[11]
  PIN s_axis_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 429.14 3312 429.34 ;
    END
  END s_axis_tdata[12]
  PIN s_axis_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 435.02 3312 435.22 ;
    END
  END s_axis_tdata[13]
  PIN s_axis_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 440.9 3312 441.1 ;
    END
  END s_axis_tdata[14]
  PIN s_axis_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 447.2 3312 447.4 ;
    END
  END s_axis_tdata[15]
  PIN s_axis_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 453.08 3312 453.28 ;
    END
  END s_axis_tdata[16]
  PIN s_axis_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 458.96 3312 459.16 ;
    END
  END s_axis_tdata[17]
  PIN s_axis_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 465.26 3312 465.46 ;
    END
  END s_axis_tdata[18]
  PIN s_axis_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 471.14 3312 471.34 ;
    END
  END s_axis_tdata[19]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 363.2 3312 363.4 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 477.02 3312 477.22 ;
    END
  END s_axis_tdata[20]
  PIN s_axis_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 482.9 3312 483.1 ;
    END
  END s_axis_tdata[21]
  PIN s_axis_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 489.2 3312 489.4 ;
    END
  END s_axis_tdata[22]
  PIN s_axis_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 495.08 3312 495.28 ;
    END
  END s_axis_tdata[23]
  PIN s_axis_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 500.96 3312 501.16 ;
    END
  END s_axis_tdata[24]
  PIN s_axis_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 507.26 3312 507.46 ;
    END
  END s_axis_tdata[25]
  PIN s_axis_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 513.14 3312 513.34 ;
    END
  END s_axis_tdata[26]
  PIN s_axis_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 519.02 3312 519.22 ;
    END
  END s_axis_tdata[27]
  PIN s_axis_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 524.9 3312 525.1 ;
    END
  END s_axis_tdata[28]
  PIN s_axis_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 531.2 3312 531.4 ;
    END
  END s_axis_tdata[29]
  PIN s_axis_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 369.08 3312 369.28 ;
    END
  END s_axis_tdata[2]
  PIN s_axis_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 537.08 3312 537.28 ;
    END
  END s_axis_tdata[30]
  PIN s_axis_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 542.96 3312 543.16 ;
    END
  END s_axis_tdata[31]
  PIN s_axis_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 374.96 3312 375.16 ;
    END
  END s_axis_tdata[3]
  PIN s_axis_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 381.26 3312 381.46 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 387.14 3312 387.34 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 393.02 3312 393.22 ;
    END
  END s_axis_tdata[6]
  PIN s_axis_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 398.9 3312 399.1 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 405.2 3312 405.4 ;
    END
  END s_axis_tdata[8]
  PIN s_axis_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 411.08 3312 411.28 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tkeep[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 549.26 3312 549.46 ;
    END
  END s_axis_tkeep[0]
  PIN s_axis_tkeep[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 555.14 3312 555.34 ;
    END
  END s_axis_tkeep[1]
  PIN s_axis_tkeep[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 561.02 3312 561.22 ;
    END
  END s_axis_tkeep[2]
  PIN s_axis_tkeep[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 566.9 3312 567.1 ;
    END
  END s_axis_tkeep[3]
  PIN s_axis_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 573.2 3312 573.4 ;
    END
  END s_axis_tlast
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 579.08 3312 579.28 ;
    END
  END s_axis_tready
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  3311 584.96 3312 585.16 ;
    END
  END s_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  178.94 0 179.14 1 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  162.62 0 162.82 1 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  146.78 0 146.98 1 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  130.46 0 130.66 1 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  114.14 0 114.34 1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  98.3 0 98.5 1 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  81.98 0 82.18 1 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  65.66 0 65.86 1 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  49.34 0 49.54 1 ;
    END
  END scan_in[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  195.26 0 195.46 1 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  3272 10.71 3276 1660.05 ;
        RECT  3196.4 11.12 3200.4 1659.64 ;
        RECT  3120.8 11.12 3124.8 1659.64 ;
        RECT  3045.2 11.12 3049.2 1659.64 ;
        RECT  2969.6 11.12 2973.6 1659.64 ;
        RECT  2894 11.12 2898 1659.64 ;
        RECT  2818.4 11.12 2822.4 1659.64 ;
        RECT  2742.8 11.12 2746.8 1659.64 ;
        RECT  2667.2 11.12 2671.2 1659.64 ;
        RECT  2591.6 11.12 2595.6 1659.64 ;
        RECT  2516 11.12 2520 1659.64 ;
        RECT  2440.4 11.12 2444.4 1659.64 ;
        RECT  2364.8 10.71 2368.8 1660.05 ;
        RECT  2289.2 10.71 2293.2 1660.05 ;
        RECT  2213.6 10.71 2217.6 1660.05 ;
        RECT  2138 11.12 2142 1659.64 ;
        RECT  2062.4 11.12 2066.4 1659.64 ;
        RECT  1986.8 11.12 1990.8 1659.64 ;
        RECT  1911.2 11.12 1915.2 1659.64 ;
        RECT  1835.6 11.12 1839.6 1659.64 ;
        RECT  1760 11.12 1764 1659.64 ;
        RECT  1684.4 11.12 1688.4 1659.64 ;
        RECT  1608.8 11.12 1612.8 1659.64 ;
        RECT  1533.2 11.12 1537.2 1659.64 ;
        RECT  1457.6 11.12 1461.6 1659.64 ;
        RECT  1382 10.71 1386 1660.05 ;
        RECT  1306.4 10.71 1310.4 1660.05 ;
        RECT  1230.8 10.71 1234.8 1660.05 ;
        RECT  1155.2 11.12 1159.2 1659.64 ;
        RECT  1079.6 11.12 1083.6 1659.64 ;
        RECT  1004 11.12 1008 1659.64 ;
        RECT  928.4 11.12 932.4 1659.64 ;
        RECT  852.8 11.12 856.8 1659.64 ;
        RECT  777.2 11.12 781.2 1659.64 ;
        RECT  701.6 11.12 705.6 1659.64 ;
        RECT  626 11.12 630 1659.64 ;
        RECT  550.4 11.12 554.4 1659.64 ;
        RECT  474.8 11.12 478.8 1659.64 ;
        RECT  399.2 11.12 403.2 1659.64 ;
        RECT  323.6 10.71 327.6 1660.05 ;
        RECT  248 10.71 252 1660.05 ;
        RECT  172.4 10.71 176.4 1660.05 ;
        RECT  96.8 10.71 100.8 1660.05 ;
        RECT  21.2 10.71 25.2 1660.05 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  3234.2 11.12 3238.2 1659.64 ;
        RECT  3158.6 11.12 3162.6 1659.64 ;
        RECT  3083 11.12 3087 1659.64 ;
        RECT  3007.4 11.12 3011.4 1659.64 ;
        RECT  2931.8 11.12 2935.8 1659.64 ;
        RECT  2856.2 11.12 2860.2 1659.64 ;
        RECT  2780.6 11.12 2784.6 1659.64 ;
        RECT  2705 11.12 2709 1659.64 ;
        RECT  2629.4 11.12 2633.4 1659.64 ;
        RECT  2553.8 11.12 2557.8 1659.64 ;
        RECT  2478.2 11.12 2482.2 1659.64 ;
        RECT  2402.6 11.12 2406.6 1659.64 ;
        RECT  2327 11.12 2331 1659.64 ;
        RECT  2251.4 11.12 2255.4 1659.64 ;
        RECT  2175.8 11.12 2179.8 1659.64 ;
        RECT  2100.2 11.12 2104.2 1659.64 ;
        RECT  2024.6 11.12 2028.6 1659.64 ;
        RECT  1949 11.12 1953 1659.64 ;
        RECT  1873.4 11.12 1877.4 1659.64 ;
        RECT  1797.8 11.12 1801.8 1659.64 ;
        RECT  1722.2 11.12 1726.2 1659.64 ;
        RECT  1646.6 11.12 1650.6 1659.64 ;
        RECT  1571 11.12 1575 1659.64 ;
        RECT  1495.4 11.12 1499.4 1659.64 ;
        RECT  1419.8 11.12 1423.8 1659.64 ;
        RECT  1344.2 11.12 1348.2 1659.64 ;
        RECT  1268.6 11.12 1272.6 1659.64 ;
        RECT  1193 11.12 1197 1659.64 ;
        RECT  1117.4 11.12 1121.4 1659.64 ;
        RECT  1041.8 11.12 1045.8 1659.64 ;
        RECT  966.2 11.12 970.2 1659.64 ;
        RECT  890.6 11.12 894.6 1659.64 ;
        RECT  815 11.12 819 1659.64 ;
        RECT  739.4 11.12 743.4 1659.64 ;
        RECT  663.8 11.12 667.8 1659.64 ;
        RECT  588.2 11.12 592.2 1659.64 ;
        RECT  512.6 11.12 516.6 1659.64 ;
        RECT  437 11.12 441 1659.64 ;
        RECT  361.4 11.12 365.4 1659.64 ;
        RECT  285.8 11.12 289.8 1659.64 ;
        RECT  210.2 11.12 214.2 1659.64 ;
        RECT  134.6 11.12 138.6 1659.64 ;
        RECT  59 11.12 63 1659.64 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 3312 1660.05 ;
    LAYER Metal2 ;
     RECT  0 0 3312 1660.05 ;
    LAYER Metal3 ;
     RECT  0 0 3312 1660.05 ;
    LAYER Metal4 ;
     RECT  0 0 3312 1660.05 ;
    LAYER Metal5 ;
     RECT  0 0 3312 1660.05 ;
    LAYER TopMetal1 ;
     RECT  0 0 3312 1660.05 ;
  END
END ces
END LIBRARY
