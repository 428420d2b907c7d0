VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pwe_port
  FOREIGN pwe_port 0 0 ;
  CLASS BLOCK ;
  SIZE 66.636 BY 116.37 ;
  PIN cb_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.032 116.082 40.056 116.37 ;
    END
  END cb_data[0]
  PIN cb_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.392 116.082 43.416 116.37 ;
    END
  END cb_data[10]
  PIN cb_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.728 116.082 43.752 116.37 ;
    END
  END cb_data[11]
  PIN cb_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.064 116.082 44.088 116.37 ;
    END
  END cb_data[12]
  PIN cb_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.4 116.082 44.424 116.37 ;
    END
  END cb_data[13]
  PIN cb_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.736 116.082 44.76 116.37 ;
    END
  END cb_data[14]
  PIN cb_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.072 116.082 45.096 116.37 ;
    END
  END cb_data[15]
  PIN cb_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.408 116.082 45.432 116.37 ;
    END
  END cb_data[16]
  PIN cb_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.744 116.082 45.768 116.37 ;
    END
  END cb_data[17]
  PIN cb_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.08 116.082 46.104 116.37 ;
    END
  END cb_data[18]
  PIN cb_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.416 116.082 46.44 116.37 ;
    END
  END cb_data[19]
  PIN cb_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.368 116.082 40.392 116.37 ;
    END
  END cb_data[1]
  PIN cb_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.752 116.082 46.776 116.37 ;
    END
  END cb_data[20]
  PIN cb_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.088 116.082 47.112 116.37 ;
    END
  END cb_data[21]
  PIN cb_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.424 116.082 47.448 116.37 ;
    END
  END cb_data[22]
  PIN cb_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.76 116.082 47.784 116.37 ;
    END
  END cb_data[23]
  PIN cb_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.096 116.082 48.12 116.37 ;
    END
  END cb_data[24]
  PIN cb_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.432 116.082 48.456 116.37 ;
    END
  END cb_data[25]
  PIN cb_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.768 116.082 48.792 116.37 ;
    END
  END cb_data[26]
  PIN cb_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.104 116.082 49.128 116.37 ;
    END
  END cb_data[27]
  PIN cb_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.44 116.082 49.464 116.37 ;
    END
  END cb_data[28]
  PIN cb_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.776 116.082 49.8 116.37 ;
    END
  END cb_data[29]
  PIN cb_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.704 116.082 40.728 116.37 ;
    END
  END cb_data[2]
  PIN cb_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.112 116.082 50.136 116.37 ;
    END
  END cb_data[30]
  PIN cb_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.448 116.082 50.472 116.37 ;
    END
  END cb_data[31]
  PIN cb_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.784 116.082 50.808 116.37 ;
    END
  END cb_data[32]
  PIN cb_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.12 116.082 51.144 116.37 ;
    END
  END cb_data[33]
  PIN cb_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.456 116.082 51.48 116.37 ;
    END
  END cb_data[34]
  PIN cb_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.792 116.082 51.816 116.37 ;
    END
  END cb_data[35]
  PIN cb_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.128 116.082 52.152 116.37 ;
    END
  END cb_data[36]
  PIN cb_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.464 116.082 52.488 116.37 ;
    END
  END cb_data[37]
  PIN cb_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.8 116.082 52.824 116.37 ;
    END
  END cb_data[38]
  PIN cb_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.136 116.082 53.16 116.37 ;
    END
  END cb_data[39]
  PIN cb_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.04 116.082 41.064 116.37 ;
    END
  END cb_data[3]
  PIN cb_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.472 116.082 53.496 116.37 ;
    END
  END cb_data[40]
  PIN cb_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.808 116.082 53.832 116.37 ;
    END
  END cb_data[41]
  PIN cb_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.144 116.082 54.168 116.37 ;
    END
  END cb_data[42]
  PIN cb_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.48 116.082 54.504 116.37 ;
    END
  END cb_data[43]
  PIN cb_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.816 116.082 54.84 116.37 ;
    END
  END cb_data[44]
  PIN cb_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.152 116.082 55.176 116.37 ;
    END
  END cb_data[45]
  PIN cb_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.488 116.082 55.512 116.37 ;
    END
  END cb_data[46]
  PIN cb_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.824 116.082 55.848 116.37 ;
    END
  END cb_data[47]
  PIN cb_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.16 116.082 56.184 116.37 ;
    END
  END cb_data[48]
  PIN cb_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.496 116.082 56.52 116.37 ;
    END
  END cb_data[49]
  PIN cb_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.376 116.082 41.4 116.37 ;
    END
  END cb_data[4]
  PIN cb_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.832 116.082 56.856 116.37 ;
    END
  END cb_data[50]
  PIN cb_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.168 116.082 57.192 116.37 ;
    END
  END cb_data[51]
  PIN cb_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.504 116.082 57.528 116.37 ;
    END
  END cb_data[52]
  PIN cb_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.84 116.082 57.864 116.37 ;
    END
  END cb_data[53]
  PIN cb_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.176 116.082 58.2 116.37 ;
    END
  END cb_data[54]
  PIN cb_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.512 116.082 58.536 116.37 ;
    END
  END cb_data[55]
  PIN cb_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.848 116.082 58.872 116.37 ;
    END
  END cb_data[56]
  PIN cb_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.184 116.082 59.208 116.37 ;
    END
  END cb_data[57]
  PIN cb_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.52 116.082 59.544 116.37 ;
    END
  END cb_data[58]
  PIN cb_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.856 116.082 59.88 116.37 ;
    END
  END cb_data[59]
  PIN cb_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.712 116.082 41.736 116.37 ;
    END
  END cb_data[5]
  PIN cb_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.192 116.082 60.216 116.37 ;
    END
  END cb_data[60]
  PIN cb_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.528 116.082 60.552 116.37 ;
    END
  END cb_data[61]
  PIN cb_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.864 116.082 60.888 116.37 ;
    END
  END cb_data[62]
  PIN cb_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.2 116.082 61.224 116.37 ;
    END
  END cb_data[63]
  PIN cb_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.048 116.082 42.072 116.37 ;
    END
  END cb_data[6]
  PIN cb_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.384 116.082 42.408 116.37 ;
    END
  END cb_data[7]
  PIN cb_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.72 116.082 42.744 116.37 ;
    END
  END cb_data[8]
  PIN cb_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.056 116.082 43.08 116.37 ;
    END
  END cb_data[9]
  PIN cb_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.016 116.082 38.04 116.37 ;
    END
  END cb_first
  PIN cb_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.68 116.082 37.704 116.37 ;
    END
  END cb_valid
  PIN cb_vc[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.352 116.082 38.376 116.37 ;
    END
  END cb_vc[0]
  PIN cb_vc[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.688 116.082 38.712 116.37 ;
    END
  END cb_vc[1]
  PIN cb_vc[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.024 116.082 39.048 116.37 ;
    END
  END cb_vc[2]
  PIN cb_vc[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.36 116.082 39.384 116.37 ;
    END
  END cb_vc[3]
  PIN cb_vc[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.696 116.082 39.72 116.37 ;
    END
  END cb_vc[4]
  PIN cfg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.816 116.082 18.84 116.37 ;
    END
  END cfg_ack
  PIN cfg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.704 116.082 4.728 116.37 ;
    END
  END cfg_addr[0]
  PIN cfg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.04 116.082 5.064 116.37 ;
    END
  END cfg_addr[1]
  PIN cfg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.376 116.082 5.4 116.37 ;
    END
  END cfg_addr[2]
  PIN cfg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.712 116.082 5.736 116.37 ;
    END
  END cfg_addr[3]
  PIN cfg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.048 116.082 6.072 116.37 ;
    END
  END cfg_addr[4]
  PIN cfg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.384 116.082 6.408 116.37 ;
    END
  END cfg_addr[5]
  PIN cfg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.72 116.082 6.744 116.37 ;
    END
  END cfg_addr[6]
  PIN cfg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.056 116.082 7.08 116.37 ;
    END
  END cfg_addr[7]
  PIN cfg_addr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.392 116.082 7.416 116.37 ;
    END
  END cfg_addr[8]
  PIN cfg_addr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.728 116.082 7.752 116.37 ;
    END
  END cfg_addr[9]
  PIN cfg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.152 116.082 19.176 116.37 ;
    END
  END cfg_rdata[0]
  PIN cfg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.512 116.082 22.536 116.37 ;
    END
  END cfg_rdata[10]
  PIN cfg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.848 116.082 22.872 116.37 ;
    END
  END cfg_rdata[11]
  PIN cfg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.184 116.082 23.208 116.37 ;
    END
  END cfg_rdata[12]
  PIN cfg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.52 116.082 23.544 116.37 ;
    END
  END cfg_rdata[13]
  PIN cfg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.856 116.082 23.88 116.37 ;
    END
  END cfg_rdata[14]
  PIN cfg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.192 116.082 24.216 116.37 ;
    END
  END cfg_rdata[15]
  PIN cfg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.528 116.082 24.552 116.37 ;
    END
  END cfg_rdata[16]
  PIN cfg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.864 116.082 24.888 116.37 ;
    END
  END cfg_rdata[17]
  PIN cfg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.2 116.082 25.224 116.37 ;
    END
  END cfg_rdata[18]
  PIN cfg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.536 116.082 25.56 116.37 ;
    END
  END cfg_rdata[19]
  PIN cfg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.488 116.082 19.512 116.37 ;
    END
  END cfg_rdata[1]
  PIN cfg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.872 116.082 25.896 116.37 ;
    END
  END cfg_rdata[20]
  PIN cfg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.208 116.082 26.232 116.37 ;
    END
  END cfg_rdata[21]
  PIN cfg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.544 116.082 26.568 116.37 ;
    END
  END cfg_rdata[22]
  PIN cfg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.88 116.082 26.904 116.37 ;
    END
  END cfg_rdata[23]
  PIN cfg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.216 116.082 27.24 116.37 ;
    END
  END cfg_rdata[24]
  PIN cfg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.552 116.082 27.576 116.37 ;
    END
  END cfg_rdata[25]
  PIN cfg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.888 116.082 27.912 116.37 ;
    END
  END cfg_rdata[26]
  PIN cfg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.224 116.082 28.248 116.37 ;
    END
  END cfg_rdata[27]
  PIN cfg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.56 116.082 28.584 116.37 ;
    END
  END cfg_rdata[28]
  PIN cfg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.896 116.082 28.92 116.37 ;
    END
  END cfg_rdata[29]
  PIN cfg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.824 116.082 19.848 116.37 ;
    END
  END cfg_rdata[2]
  PIN cfg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.232 116.082 29.256 116.37 ;
    END
  END cfg_rdata[30]
  PIN cfg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.568 116.082 29.592 116.37 ;
    END
  END cfg_rdata[31]
  PIN cfg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.16 116.082 20.184 116.37 ;
    END
  END cfg_rdata[3]
  PIN cfg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.496 116.082 20.52 116.37 ;
    END
  END cfg_rdata[4]
  PIN cfg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.832 116.082 20.856 116.37 ;
    END
  END cfg_rdata[5]
  PIN cfg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.168 116.082 21.192 116.37 ;
    END
  END cfg_rdata[6]
  PIN cfg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.504 116.082 21.528 116.37 ;
    END
  END cfg_rdata[7]
  PIN cfg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.84 116.082 21.864 116.37 ;
    END
  END cfg_rdata[8]
  PIN cfg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.176 116.082 22.2 116.37 ;
    END
  END cfg_rdata[9]
  PIN cfg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.032 116.082 4.056 116.37 ;
    END
  END cfg_req
  PIN cfg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.064 116.082 8.088 116.37 ;
    END
  END cfg_wdata[0]
  PIN cfg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.424 116.082 11.448 116.37 ;
    END
  END cfg_wdata[10]
  PIN cfg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.76 116.082 11.784 116.37 ;
    END
  END cfg_wdata[11]
  PIN cfg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.096 116.082 12.12 116.37 ;
    END
  END cfg_wdata[12]
  PIN cfg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.432 116.082 12.456 116.37 ;
    END
  END cfg_wdata[13]
  PIN cfg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.768 116.082 12.792 116.37 ;
    END
  END cfg_wdata[14]
  PIN cfg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.104 116.082 13.128 116.37 ;
    END
  END cfg_wdata[15]
  PIN cfg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.44 116.082 13.464 116.37 ;
    END
  END cfg_wdata[16]
  PIN cfg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.776 116.082 13.8 116.37 ;
    END
  END cfg_wdata[17]
  PIN cfg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.112 116.082 14.136 116.37 ;
    END
  END cfg_wdata[18]
  PIN cfg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.448 116.082 14.472 116.37 ;
    END
  END cfg_wdata[19]
  PIN cfg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.4 116.082 8.424 116.37 ;
    END
  END cfg_wdata[1]
  PIN cfg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.784 116.082 14.808 116.37 ;
    END
  END cfg_wdata[20]
  PIN cfg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.12 116.082 15.144 116.37 ;
    END
  END cfg_wdata[21]
  PIN cfg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.456 116.082 15.48 116.37 ;
    END
  END cfg_wdata[22]
  PIN cfg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.792 116.082 15.816 116.37 ;
    END
  END cfg_wdata[23]
  PIN cfg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.128 116.082 16.152 116.37 ;
    END
  END cfg_wdata[24]
  PIN cfg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.464 116.082 16.488 116.37 ;
    END
  END cfg_wdata[25]
  PIN cfg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.8 116.082 16.824 116.37 ;
    END
  END cfg_wdata[26]
  PIN cfg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.136 116.082 17.16 116.37 ;
    END
  END cfg_wdata[27]
  PIN cfg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.472 116.082 17.496 116.37 ;
    END
  END cfg_wdata[28]
  PIN cfg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.808 116.082 17.832 116.37 ;
    END
  END cfg_wdata[29]
  PIN cfg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.736 116.082 8.76 116.37 ;
    END
  END cfg_wdata[2]
  PIN cfg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.144 116.082 18.168 116.37 ;
    END
  END cfg_wdata[30]
  PIN cfg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.48 116.082 18.504 116.37 ;
    END
  END cfg_wdata[31]
  PIN cfg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.072 116.082 9.096 116.37 ;
    END
  END cfg_wdata[3]
  PIN cfg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.408 116.082 9.432 116.37 ;
    END
  END cfg_wdata[4]
  PIN cfg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.744 116.082 9.768 116.37 ;
    END
  END cfg_wdata[5]
  PIN cfg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.08 116.082 10.104 116.37 ;
    END
  END cfg_wdata[6]
  PIN cfg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.416 116.082 10.44 116.37 ;
    END
  END cfg_wdata[7]
  PIN cfg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.752 116.082 10.776 116.37 ;
    END
  END cfg_wdata[8]
  PIN cfg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.088 116.082 11.112 116.37 ;
    END
  END cfg_wdata[9]
  PIN cfg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.368 116.082 4.392 116.37 ;
    END
  END cfg_write
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.312 116.082 33.336 116.37 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.36 116.082 3.384 116.37 ;
    END
  END core_rst_n
  PIN deq_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.648 116.082 33.672 116.37 ;
    END
  END deq_valid
  PIN deq_vc[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.984 116.082 34.008 116.37 ;
    END
  END deq_vc[0]
  PIN deq_vc[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.32 116.082 34.344 116.37 ;
    END
  END deq_vc[1]
  PIN deq_vc[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.656 116.082 34.68 116.37 ;
    END
  END deq_vc[2]
  PIN deq_vc[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.992 116.082 35.016 116.37 ;
    END
  END deq_vc[3]
  PIN deq_vc[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.328 116.082 35.352 116.37 ;
    END
  END deq_vc[4]
  PIN enq_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.664 116.082 35.688 116.37 ;
    END
  END enq_valid
  PIN enq_vc[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36 116.082 36.024 116.37 ;
    END
  END enq_vc[0]
  PIN enq_vc[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.336 116.082 36.36 116.37 ;
    END
  END enq_vc[1]
  PIN enq_vc[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.672 116.082 36.696 116.37 ;
    END
  END enq_vc[2]
  PIN enq_vc[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.008 116.082 37.032 116.37 ;
    END
  END enq_vc[3]
  PIN enq_vc[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.344 116.082 37.368 116.37 ;
    END
  END enq_vc[4]
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.832 0 32.856 0.288 ;
    END
  END pclk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.696 116.082 3.72 116.37 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.016 116.082 2.04 116.37 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.688 116.082 2.712 116.37 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.728 0 19.752 0.288 ;
    END
  END scan_in[1]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.352 116.082 2.376 116.37 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.024 116.082 3.048 116.37 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.688 0 20.712 0.288 ;
    END
  END scan_out[1]
  PIN txc
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.92 0 31.944 0.288 ;
    END
  END txc
  PIN txd[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.04 0 41.064 0.288 ;
    END
  END txd[0]
  PIN txd[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.272 0 28.296 0.288 ;
    END
  END txd[10]
  PIN txd[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.36 0 27.384 0.288 ;
    END
  END txd[11]
  PIN txd[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.448 0 26.472 0.288 ;
    END
  END txd[12]
  PIN txd[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.536 0 25.56 0.288 ;
    END
  END txd[13]
  PIN txd[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.624 0 24.648 0.288 ;
    END
  END txd[14]
  PIN txd[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.712 0 23.736 0.288 ;
    END
  END txd[15]
  PIN txd[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.128 0 40.152 0.288 ;
    END
  END txd[1]
  PIN txd[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.216 0 39.24 0.288 ;
    END
  END txd[2]
  PIN txd[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.304 0 38.328 0.288 ;
    END
  END txd[3]
  PIN txd[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.392 0 37.416 0.288 ;
    END
  END txd[4]
  PIN txd[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.48 0 36.504 0.288 ;
    END
  END txd[5]
  PIN txd[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.568 0 35.592 0.288 ;
    END
  END txd[6]
  PIN txd[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.656 0 34.68 0.288 ;
    END
  END txd[7]
  PIN txd[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.096 0 30.12 0.288 ;
    END
  END txd[8]
  PIN txd[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.184 0 29.208 0.288 ;
    END
  END txd[9]
  PIN txpar
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.744 0 33.768 0.288 ;
    END
  END txpar
  PIN txsoc
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.008 0 31.032 0.288 ;
    END
  END txsoc
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 114.849 65.556 115.137 ;
        RECT  1.08 109.449 65.556 109.737 ;
        RECT  1.08 104.049 65.556 104.337 ;
        RECT  1.08 98.649 65.556 98.937 ;
        RECT  1.08 93.249 65.556 93.537 ;
        RECT  1.08 87.849 65.556 88.137 ;
        RECT  1.08 82.449 65.556 82.737 ;
        RECT  1.08 77.049 65.556 77.337 ;
        RECT  1.08 71.649 65.556 71.937 ;
        RECT  1.08 66.249 65.556 66.537 ;
        RECT  1.08 60.849 65.556 61.137 ;
        RECT  1.08 55.449 65.556 55.737 ;
        RECT  1.08 50.049 65.556 50.337 ;
        RECT  1.08 44.649 65.556 44.937 ;
        RECT  1.08 39.249 65.556 39.537 ;
        RECT  1.08 33.849 65.556 34.137 ;
        RECT  1.08 28.449 65.556 28.737 ;
        RECT  1.08 23.049 65.556 23.337 ;
        RECT  1.08 17.649 65.556 17.937 ;
        RECT  1.08 12.249 65.556 12.537 ;
        RECT  1.08 6.849 65.556 7.137 ;
        RECT  1.08 1.449 65.556 1.737 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 109.833 65.556 110.121 ;
        RECT  1.08 104.433 65.556 104.721 ;
        RECT  1.08 99.033 65.556 99.321 ;
        RECT  1.08 93.633 65.556 93.921 ;
        RECT  1.08 88.233 65.556 88.521 ;
        RECT  1.08 82.833 65.556 83.121 ;
        RECT  1.08 77.433 65.556 77.721 ;
        RECT  1.08 72.033 65.556 72.321 ;
        RECT  1.08 66.633 65.556 66.921 ;
        RECT  1.08 61.233 65.556 61.521 ;
        RECT  1.08 55.833 65.556 56.121 ;
        RECT  1.08 50.433 65.556 50.721 ;
        RECT  1.08 45.033 65.556 45.321 ;
        RECT  1.08 39.633 65.556 39.921 ;
        RECT  1.08 34.233 65.556 34.521 ;
        RECT  1.08 28.833 65.556 29.121 ;
        RECT  1.08 23.433 65.556 23.721 ;
        RECT  1.08 18.033 65.556 18.321 ;
        RECT  1.08 12.633 65.556 12.921 ;
        RECT  1.08 7.233 65.556 7.521 ;
        RECT  1.08 1.833 65.556 2.121 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0.133 0 65.945 116.37 ;
    LAYER LVTP ;
     RECT  0.133 0 65.945 116.37 ;
    LAYER RVTN ;
     RECT  0.133 0 65.945 116.37 ;
    LAYER RVTP ;
     RECT  0.133 0 65.945 116.37 ;
    LAYER SLVTN ;
     RECT  0.133 0 65.945 116.37 ;
    LAYER SLVTP ;
     RECT  0.133 0 65.945 116.37 ;
    LAYER M1 ;
     RECT  0.133 0 65.945 116.37 ;
    LAYER M2 ;
     RECT  0.133 0 65.945 116.37 ;
    LAYER M3 ;
     RECT  0.133 0 65.945 116.37 ;
    LAYER M4 ;
     RECT  0.133 0 65.945 116.37 ;
    LAYER M5 ;
     RECT  0.133 0.336 65.945 116.034 ;
     RECT  0.133 0.0 19.584 0.336 ;
     RECT  19.896 0.0 20.544 0.336 ;
     RECT  20.856 0.0 23.568 0.336 ;
     RECT  23.88 0.0 24.48 0.336 ;
     RECT  24.792 0.0 25.392 0.336 ;
     RECT  25.704 0.0 26.304 0.336 ;
     RECT  26.616 0.0 27.216 0.336 ;
     RECT  27.528 0.0 28.128 0.336 ;
     RECT  28.44 0.0 29.04 0.336 ;
     RECT  29.352 0.0 29.952 0.336 ;
     RECT  30.264 0.0 30.864 0.336 ;
     RECT  31.176 0.0 31.776 0.336 ;
     RECT  32.088 0.0 32.688 0.336 ;
     RECT  33.0 0.0 33.6 0.336 ;
     RECT  33.912 0.0 34.512 0.336 ;
     RECT  34.824 0.0 35.424 0.336 ;
     RECT  35.736 0.0 36.336 0.336 ;
     RECT  36.648 0.0 37.248 0.336 ;
     RECT  37.56 0.0 38.16 0.336 ;
     RECT  38.472 0.0 39.072 0.336 ;
     RECT  39.384 0.0 39.984 0.336 ;
     RECT  40.296 0.0 40.896 0.336 ;
     RECT  41.208 0.0 65.945 0.336 ;
     RECT  0.133 116.034 1.872 116.37 ;
     RECT  2.184 116.034 2.208 116.37 ;
     RECT  2.52 116.034 2.544 116.37 ;
     RECT  2.856 116.034 2.88 116.37 ;
     RECT  3.192 116.034 3.216 116.37 ;
     RECT  3.528 116.034 3.552 116.37 ;
     RECT  3.864 116.034 3.888 116.37 ;
     RECT  4.2 116.034 4.224 116.37 ;
     RECT  4.536 116.034 4.56 116.37 ;
     RECT  4.872 116.034 4.896 116.37 ;
     RECT  5.208 116.034 5.232 116.37 ;
     RECT  5.544 116.034 5.568 116.37 ;
     RECT  5.88 116.034 5.904 116.37 ;
     RECT  6.216 116.034 6.24 116.37 ;
     RECT  6.552 116.034 6.576 116.37 ;
     RECT  6.888 116.034 6.912 116.37 ;
     RECT  7.224 116.034 7.248 116.37 ;
     RECT  7.56 116.034 7.584 116.37 ;
     RECT  7.896 116.034 7.92 116.37 ;
     RECT  8.232 116.034 8.256 116.37 ;
     RECT  8.568 116.034 8.592 116.37 ;
     RECT  8.904 116.034 8.928 116.37 ;
     RECT  9.24 116.034 9.264 116.37 ;
     RECT  9.576 116.034 9.6 116.37 ;
     RECT  9.912 116.034 9.936 116.37 ;
     RECT  10.248 116.034 10.272 116.37 ;
     RECT  10.584 116.034 10.608 116.37 ;
     RECT  10.92 116.034 10.944 116.37 ;
     RECT  11.256 116.034 11.28 116.37 ;
     RECT  11.592 116.034 11.616 116.37 ;
     RECT  11.928 116.034 11.952 116.37 ;
     RECT  12.264 116.034 12.288 116.37 ;
     RECT  12.6 116.034 12.624 116.37 ;
     RECT  12.936 116.034 12.96 116.37 ;
     RECT  13.272 116.034 13.296 116.37 ;
     RECT  13.608 116.034 13.632 116.37 ;
     RECT  13.944 116.034 13.968 116.37 ;
     RECT  14.28 116.034 14.304 116.37 ;
     RECT  14.616 116.034 14.64 116.37 ;
     RECT  14.952 116.034 14.976 116.37 ;
     RECT  15.288 116.034 15.312 116.37 ;
     RECT  15.624 116.034 15.648 116.37 ;
     RECT  15.96 116.034 15.984 116.37 ;
     RECT  16.296 116.034 16.32 116.37 ;
     RECT  16.632 116.034 16.656 116.37 ;
     RECT  16.968 116.034 16.992 116.37 ;
     RECT  17.304 116.034 17.328 116.37 ;
     RECT  17.64 116.034 17.664 116.37 ;
     RECT  17.976 116.034 18.0 116.37 ;
     RECT  18.312 116.034 18.336 116.37 ;
     RECT  18.648 116.034 18.672 116.37 ;
     RECT  18.984 116.034 19.008 116.37 ;
     RECT  19.32 116.034 19.344 116.37 ;
     RECT  19.656 116.034 19.68 116.37 ;
     RECT  19.992 116.034 20.016 116.37 ;
     RECT  20.328 116.034 20.352 116.37 ;
     RECT  20.664 116.034 20.688 116.37 ;
     RECT  21.0 116.034 21.024 116.37 ;
     RECT  21.336 116.034 21.36 116.37 ;
     RECT  21.672 116.034 21.696 116.37 ;
     RECT  22.008 116.034 22.032 116.37 ;
     RECT  22.344 116.034 22.368 116.37 ;
     RECT  22.68 116.034 22.704 116.37 ;
     RECT  23.016 116.034 23.04 116.37 ;
     RECT  23.352 116.034 23.376 116.37 ;
     RECT  23.688 116.034 23.712 116.37 ;
     RECT  24.024 116.034 24.048 116.37 ;
     RECT  24.36 116.034 24.384 116.37 ;
     RECT  24.696 116.034 24.72 116.37 ;
     RECT  25.032 116.034 25.056 116.37 ;
     RECT  25.368 116.034 25.392 116.37 ;
     RECT  25.704 116.034 25.728 116.37 ;
     RECT  26.04 116.034 26.064 116.37 ;
     RECT  26.376 116.034 26.4 116.37 ;
     RECT  26.712 116.034 26.736 116.37 ;
     RECT  27.048 116.034 27.072 116.37 ;
     RECT  27.384 116.034 27.408 116.37 ;
     RECT  27.72 116.034 27.744 116.37 ;
     RECT  28.056 116.034 28.08 116.37 ;
     RECT  28.392 116.034 28.416 116.37 ;
     RECT  28.728 116.034 28.752 116.37 ;
     RECT  29.064 116.034 29.088 116.37 ;
     RECT  29.4 116.034 29.424 116.37 ;
     RECT  29.736 116.034 33.168 116.37 ;
     RECT  33.48 116.034 33.504 116.37 ;
     RECT  33.816 116.034 33.84 116.37 ;
     RECT  34.152 116.034 34.176 116.37 ;
     RECT  34.488 116.034 34.512 116.37 ;
     RECT  34.824 116.034 34.848 116.37 ;
     RECT  35.16 116.034 35.184 116.37 ;
     RECT  35.496 116.034 35.52 116.37 ;
     RECT  35.832 116.034 35.856 116.37 ;
     RECT  36.168 116.034 36.192 116.37 ;
     RECT  36.504 116.034 36.528 116.37 ;
     RECT  36.84 116.034 36.864 116.37 ;
     RECT  37.176 116.034 37.2 116.37 ;
     RECT  37.512 116.034 37.536 116.37 ;
     RECT  37.848 116.034 37.872 116.37 ;
     RECT  38.184 116.034 38.208 116.37 ;
     RECT  38.52 116.034 38.544 116.37 ;
     RECT  38.856 116.034 38.88 116.37 ;
     RECT  39.192 116.034 39.216 116.37 ;
     RECT  39.528 116.034 39.552 116.37 ;
     RECT  39.864 116.034 39.888 116.37 ;
     RECT  40.2 116.034 40.224 116.37 ;
     RECT  40.536 116.034 40.56 116.37 ;
     RECT  40.872 116.034 40.896 116.37 ;
     RECT  41.208 116.034 41.232 116.37 ;
     RECT  41.544 116.034 41.568 116.37 ;
     RECT  41.88 116.034 41.904 116.37 ;
     RECT  42.216 116.034 42.24 116.37 ;
     RECT  42.552 116.034 42.576 116.37 ;
     RECT  42.888 116.034 42.912 116.37 ;
     RECT  43.224 116.034 43.248 116.37 ;
     RECT  43.56 116.034 43.584 116.37 ;
     RECT  43.896 116.034 43.92 116.37 ;
     RECT  44.232 116.034 44.256 116.37 ;
     RECT  44.568 116.034 44.592 116.37 ;
     RECT  44.904 116.034 44.928 116.37 ;
     RECT  45.24 116.034 45.264 116.37 ;
     RECT  45.576 116.034 45.6 116.37 ;
     RECT  45.912 116.034 45.936 116.37 ;
     RECT  46.248 116.034 46.272 116.37 ;
     RECT  46.584 116.034 46.608 116.37 ;
     RECT  46.92 116.034 46.944 116.37 ;
     RECT  47.256 116.034 47.28 116.37 ;
     RECT  47.592 116.034 47.616 116.37 ;
     RECT  47.928 116.034 47.952 116.37 ;
     RECT  48.264 116.034 48.288 116.37 ;
     RECT  48.6 116.034 48.624 116.37 ;
     RECT  48.936 116.034 48.96 116.37 ;
     RECT  49.272 116.034 49.296 116.37 ;
     RECT  49.608 116.034 49.632 116.37 ;
     RECT  49.944 116.034 49.968 116.37 ;
     RECT  50.28 116.034 50.304 116.37 ;
     RECT  50.616 116.034 50.64 116.37 ;
     RECT  50.952 116.034 50.976 116.37 ;
     RECT  51.288 116.034 51.312 116.37 ;
     RECT  51.624 116.034 51.648 116.37 ;
     RECT  51.96 116.034 51.984 116.37 ;
     RECT  52.296 116.034 52.32 116.37 ;
     RECT  52.632 116.034 52.656 116.37 ;
     RECT  52.968 116.034 52.992 116.37 ;
     RECT  53.304 116.034 53.328 116.37 ;
     RECT  53.64 116.034 53.664 116.37 ;
     RECT  53.976 116.034 54.0 116.37 ;
     RECT  54.312 116.034 54.336 116.37 ;
     RECT  54.648 116.034 54.672 116.37 ;
     RECT  54.984 116.034 55.008 116.37 ;
     RECT  55.32 116.034 55.344 116.37 ;
     RECT  55.656 116.034 55.68 116.37 ;
     RECT  55.992 116.034 56.016 116.37 ;
     RECT  56.328 116.034 56.352 116.37 ;
     RECT  56.664 116.034 56.688 116.37 ;
     RECT  57.0 116.034 57.024 116.37 ;
     RECT  57.336 116.034 57.36 116.37 ;
     RECT  57.672 116.034 57.696 116.37 ;
     RECT  58.008 116.034 58.032 116.37 ;
     RECT  58.344 116.034 58.368 116.37 ;
     RECT  58.68 116.034 58.704 116.37 ;
     RECT  59.016 116.034 59.04 116.37 ;
     RECT  59.352 116.034 59.376 116.37 ;
     RECT  59.688 116.034 59.712 116.37 ;
     RECT  60.024 116.034 60.048 116.37 ;
     RECT  60.36 116.034 60.384 116.37 ;
     RECT  60.696 116.034 60.72 116.37 ;
     RECT  61.032 116.034 61.056 116.37 ;
     RECT  61.368 116.034 65.945 116.37 ;
     RECT  44.976 116.016 45.0 116.136 ;
     RECT  44.965 116.101 45.011 116.147 ;
     RECT  44.965 116.005 45.011 116.051 ;
     RECT  35.232 116.016 35.256 116.136 ;
     RECT  35.221 116.101 35.267 116.147 ;
     RECT  35.221 116.005 35.267 116.051 ;
    LAYER M6 ;
     RECT  0.133 0.352 65.945 116.018 ;
     RECT  0.133 0.0 19.536 0.352 ;
     RECT  19.944 0.0 20.496 0.352 ;
     RECT  20.904 0.0 23.52 0.352 ;
     RECT  23.928 0.0 24.432 0.352 ;
     RECT  24.84 0.0 25.344 0.352 ;
     RECT  25.752 0.0 26.256 0.352 ;
     RECT  26.664 0.0 27.168 0.352 ;
     RECT  27.576 0.0 28.08 0.352 ;
     RECT  28.488 0.0 28.992 0.352 ;
     RECT  29.4 0.0 29.904 0.352 ;
     RECT  30.312 0.0 30.816 0.352 ;
     RECT  31.224 0.0 31.728 0.352 ;
     RECT  32.136 0.0 32.64 0.352 ;
     RECT  33.048 0.0 33.552 0.352 ;
     RECT  33.96 0.0 34.464 0.352 ;
     RECT  34.872 0.0 35.376 0.352 ;
     RECT  35.784 0.0 36.288 0.352 ;
     RECT  36.696 0.0 37.2 0.352 ;
     RECT  37.608 0.0 38.112 0.352 ;
     RECT  38.52 0.0 39.024 0.352 ;
     RECT  39.432 0.0 39.936 0.352 ;
     RECT  40.344 0.0 40.848 0.352 ;
     RECT  41.256 0.0 65.945 0.352 ;
     RECT  0.133 116.018 1.824 116.37 ;
     RECT  29.784 116.018 33.12 116.37 ;
     RECT  61.416 116.018 65.945 116.37 ;
  END
END pwe_port
END LIBRARY
