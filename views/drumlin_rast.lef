# Abstract of drumlin_rast, written by flow/views.tcl (make views) from final/final.odb
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO drumlin_rast
  FOREIGN drumlin_rast 0 0 ;
  CLASS BLOCK ;
  SIZE 255.96 BY 170.64 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.968 0 127.992 0.192 ;
    END
  END clk
  PIN edge_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.256 0.084 74.28 ;
    END
  END edge_data[0]
  PIN edge_data[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.16 0.084 74.184 ;
    END
  END edge_data[100]
  PIN edge_data[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.064 0.084 74.088 ;
    END
  END edge_data[101]
  PIN edge_data[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.968 0.084 73.992 ;
    END
  END edge_data[102]
  PIN edge_data[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.872 0.084 73.896 ;
    END
  END edge_data[103]
  PIN edge_data[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.776 0.084 73.8 ;
    END
  END edge_data[104]
  PIN edge_data[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.68 0.084 73.704 ;
    END
  END edge_data[105]
  PIN edge_data[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.584 0.084 73.608 ;
    END
  END edge_data[106]
  PIN edge_data[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.488 0.084 73.512 ;
    END
  END edge_data[107]
  PIN edge_data[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.392 0.084 73.416 ;
    END
  END edge_data[108]
  PIN edge_data[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.296 0.084 73.32 ;
    END
  END edge_data[109]
  PIN edge_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.224 0.084 82.248 ;
    END
  END edge_data[10]
  PIN edge_data[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.2 0.084 73.224 ;
    END
  END edge_data[110]
  PIN edge_data[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.104 0.084 73.128 ;
    END
  END edge_data[111]
  PIN edge_data[112]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.008 0.084 73.032 ;
    END
  END edge_data[112]
  PIN edge_data[113]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.912 0.084 72.936 ;
    END
  END edge_data[113]
  PIN edge_data[114]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.816 0.084 72.84 ;
    END
  END edge_data[114]
  PIN edge_data[115]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.72 0.084 72.744 ;
    END
  END edge_data[115]
  PIN edge_data[116]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.624 0.084 72.648 ;
    END
  END edge_data[116]
  PIN edge_data[117]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.528 0.084 72.552 ;
    END
  END edge_data[117]
  PIN edge_data[118]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.432 0.084 72.456 ;
    END
  END edge_data[118]
  PIN edge_data[119]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.336 0.084 72.36 ;
    END
  END edge_data[119]
  PIN edge_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.792 0.084 75.816 ;
    END
  END edge_data[11]
  PIN edge_data[120]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.24 0.084 72.264 ;
    END
  END edge_data[120]
  PIN edge_data[121]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.144 0.084 72.168 ;
    END
  END edge_data[121]
  PIN edge_data[122]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.048 0.084 72.072 ;
    END
  END edge_data[122]
  PIN edge_data[123]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.952 0.084 71.976 ;
    END
  END edge_data[123]
  PIN edge_data[124]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.856 0.084 71.88 ;
    END
  END edge_data[124]
  PIN edge_data[125]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.76 0.084 71.784 ;
    END
  END edge_data[125]
  PIN edge_data[126]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.664 0.084 71.688 ;
    END
  END edge_data[126]
  PIN edge_data[127]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.568 0.084 71.592 ;
    END
  END edge_data[127]
  PIN edge_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.784 0.084 80.808 ;
    END
  END edge_data[12]
  PIN edge_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.944 0.084 76.968 ;
    END
  END edge_data[13]
  PIN edge_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.096 0.084 78.12 ;
    END
  END edge_data[14]
  PIN edge_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.696 0.084 75.72 ;
    END
  END edge_data[15]
  PIN edge_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.208 0.084 80.232 ;
    END
  END edge_data[16]
  PIN edge_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78 0.084 78.024 ;
    END
  END edge_data[17]
  PIN edge_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.84 0.084 81.864 ;
    END
  END edge_data[18]
  PIN edge_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.6 0.084 75.624 ;
    END
  END edge_data[19]
  PIN edge_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.904 0.084 77.928 ;
    END
  END edge_data[1]
  PIN edge_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.112 0.084 80.136 ;
    END
  END edge_data[20]
  PIN edge_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.648 0.084 81.672 ;
    END
  END edge_data[21]
  PIN edge_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.808 0.084 77.832 ;
    END
  END edge_data[22]
  PIN edge_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.504 0.084 75.528 ;
    END
  END edge_data[23]
  PIN edge_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.344 0.084 79.368 ;
    END
  END edge_data[24]
  PIN edge_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.736 0.084 74.76 ;
    END
  END edge_data[25]
  PIN edge_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.448 0.084 74.472 ;
    END
  END edge_data[26]
  PIN edge_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.408 0.084 75.432 ;
    END
  END edge_data[27]
  PIN edge_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.616 0.084 77.64 ;
    END
  END edge_data[28]
  PIN edge_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.592 0.084 80.616 ;
    END
  END edge_data[29]
  PIN edge_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.152 0.084 79.176 ;
    END
  END edge_data[2]
  PIN edge_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.312 0.084 75.336 ;
    END
  END edge_data[30]
  PIN edge_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.44 0.084 79.464 ;
    END
  END edge_data[31]
  PIN edge_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.072 0.084 81.096 ;
    END
  END edge_data[32]
  PIN edge_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.64 0.084 74.664 ;
    END
  END edge_data[33]
  PIN edge_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.216 0.084 75.24 ;
    END
  END edge_data[34]
  PIN edge_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.96 0.084 78.984 ;
    END
  END edge_data[35]
  PIN edge_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.328 0.084 77.352 ;
    END
  END edge_data[36]
  PIN edge_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.688 0.084 80.712 ;
    END
  END edge_data[37]
  PIN edge_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.536 0.084 79.56 ;
    END
  END edge_data[38]
  PIN edge_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.12 0.084 75.144 ;
    END
  END edge_data[39]
  PIN edge_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.304 0.084 80.328 ;
    END
  END edge_data[3]
  PIN edge_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.768 0.084 78.792 ;
    END
  END edge_data[40]
  PIN edge_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.136 0.084 77.16 ;
    END
  END edge_data[41]
  PIN edge_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.032 0.084 82.056 ;
    END
  END edge_data[42]
  PIN edge_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.496 0.084 80.52 ;
    END
  END edge_data[43]
  PIN edge_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.04 0.084 77.064 ;
    END
  END edge_data[44]
  PIN edge_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.4 0.084 80.424 ;
    END
  END edge_data[45]
  PIN edge_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.576 0.084 78.6 ;
    END
  END edge_data[46]
  PIN edge_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.352 0.084 74.376 ;
    END
  END edge_data[47]
  PIN edge_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.248 0.084 79.272 ;
    END
  END edge_data[48]
  PIN edge_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.864 0.084 78.888 ;
    END
  END edge_data[49]
  PIN edge_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.848 0.084 76.872 ;
    END
  END edge_data[4]
  PIN edge_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.92 0.084 79.944 ;
    END
  END edge_data[50]
  PIN edge_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.544 0.084 74.568 ;
    END
  END edge_data[51]
  PIN edge_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.752 0.084 76.776 ;
    END
  END edge_data[52]
  PIN edge_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.88 0.084 80.904 ;
    END
  END edge_data[53]
  PIN edge_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.728 0.084 79.752 ;
    END
  END edge_data[54]
  PIN edge_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.656 0.084 76.68 ;
    END
  END edge_data[55]
  PIN edge_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.824 0.084 79.848 ;
    END
  END edge_data[56]
  PIN edge_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.192 0.084 78.216 ;
    END
  END edge_data[57]
  PIN edge_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.56 0.084 76.584 ;
    END
  END edge_data[58]
  PIN edge_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.456 0.084 81.48 ;
    END
  END edge_data[59]
  PIN edge_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.632 0.084 79.656 ;
    END
  END edge_data[5]
  PIN edge_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.128 0.084 82.152 ;
    END
  END edge_data[60]
  PIN edge_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.464 0.084 76.488 ;
    END
  END edge_data[61]
  PIN edge_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.024 0.084 75.048 ;
    END
  END edge_data[62]
  PIN edge_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.712 0.084 77.736 ;
    END
  END edge_data[63]
  PIN edge_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.744 0.084 81.768 ;
    END
  END edge_data[64]
  PIN edge_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.368 0.084 76.392 ;
    END
  END edge_data[65]
  PIN edge_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.976 0.084 81 ;
    END
  END edge_data[66]
  PIN edge_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.288 0.084 78.312 ;
    END
  END edge_data[67]
  PIN edge_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.984 0.084 76.008 ;
    END
  END edge_data[68]
  PIN edge_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.272 0.084 76.296 ;
    END
  END edge_data[69]
  PIN edge_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.552 0.084 81.576 ;
    END
  END edge_data[6]
  PIN edge_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.056 0.084 79.08 ;
    END
  END edge_data[70]
  PIN edge_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.672 0.084 78.696 ;
    END
  END edge_data[71]
  PIN edge_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.176 0.084 76.2 ;
    END
  END edge_data[72]
  PIN edge_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.168 0.084 81.192 ;
    END
  END edge_data[73]
  PIN edge_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.424 0.084 77.448 ;
    END
  END edge_data[74]
  PIN edge_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.928 0.084 74.952 ;
    END
  END edge_data[75]
  PIN edge_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.08 0.084 76.104 ;
    END
  END edge_data[76]
  PIN edge_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.36 0.084 81.384 ;
    END
  END edge_data[77]
  PIN edge_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.384 0.084 78.408 ;
    END
  END edge_data[78]
  PIN edge_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.52 0.084 77.544 ;
    END
  END edge_data[79]
  PIN edge_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.832 0.084 74.856 ;
    END
  END edge_data[7]
  PIN edge_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.016 0.084 80.04 ;
    END
  END edge_data[80]
  PIN edge_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.48 0.084 78.504 ;
    END
  END edge_data[81]
  PIN edge_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.472 0.084 71.496 ;
    END
  END edge_data[82]
  PIN edge_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.376 0.084 71.4 ;
    END
  END edge_data[83]
  PIN edge_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.28 0.084 71.304 ;
    END
  END edge_data[84]
  PIN edge_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.184 0.084 71.208 ;
    END
  END edge_data[85]
  PIN edge_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.088 0.084 71.112 ;
    END
  END edge_data[86]
  PIN edge_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.992 0.084 71.016 ;
    END
  END edge_data[87]
  PIN edge_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.896 0.084 70.92 ;
    END
  END edge_data[88]
  PIN edge_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.8 0.084 70.824 ;
    END
  END edge_data[89]
  PIN edge_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.264 0.084 81.288 ;
    END
  END edge_data[8]
  PIN edge_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.704 0.084 70.728 ;
    END
  END edge_data[90]
  PIN edge_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.608 0.084 70.632 ;
    END
  END edge_data[91]
  PIN edge_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.512 0.084 70.536 ;
    END
  END edge_data[92]
  PIN edge_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.416 0.084 70.44 ;
    END
  END edge_data[93]
  PIN edge_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.32 0.084 70.344 ;
    END
  END edge_data[94]
  PIN edge_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.224 0.084 70.248 ;
    END
  END edge_data[95]
  PIN edge_data[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.128 0.084 70.152 ;
    END
  END edge_data[96]
  PIN edge_data[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.032 0.084 70.056 ;
    END
  END edge_data[97]
  PIN edge_data[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.936 0.084 69.96 ;
    END
  END edge_data[98]
  PIN edge_data[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.84 0.084 69.864 ;
    END
  END edge_data[99]
  PIN edge_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.888 0.084 75.912 ;
    END
  END edge_data[9]
  PIN edge_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.936 0.084 81.96 ;
    END
  END edge_ready
  PIN edge_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.232 0.084 77.256 ;
    END
  END edge_valid
  PIN gray_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 78.864 255.96 78.888 ;
    END
  END gray_data[0]
  PIN gray_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 78.96 255.96 78.984 ;
    END
  END gray_data[10]
  PIN gray_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 79.056 255.96 79.08 ;
    END
  END gray_data[11]
  PIN gray_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 79.152 255.96 79.176 ;
    END
  END gray_data[12]
  PIN gray_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 79.248 255.96 79.272 ;
    END
  END gray_data[13]
  PIN gray_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 79.344 255.96 79.368 ;
    END
  END gray_data[14]
  PIN gray_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 79.44 255.96 79.464 ;
    END
  END gray_data[15]
  PIN gray_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 79.536 255.96 79.56 ;
    END
  END gray_data[16]
  PIN gray_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 79.632 255.96 79.656 ;
    END
  END gray_data[17]
  PIN gray_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 79.728 255.96 79.752 ;
    END
  END gray_data[18]
  PIN gray_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 79.824 255.96 79.848 ;
    END
  END gray_data[19]
  PIN gray_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 79.92 255.96 79.944 ;
    END
  END gray_data[1]
  PIN gray_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 80.016 255.96 80.04 ;
    END
  END gray_data[20]
  PIN gray_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 80.112 255.96 80.136 ;
    END
  END gray_data[21]
  PIN gray_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 80.208 255.96 80.232 ;
    END
  END gray_data[22]
  PIN gray_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 80.304 255.96 80.328 ;
    END
  END gray_data[23]
  PIN gray_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 80.4 255.96 80.424 ;
    END
  END gray_data[24]
  PIN gray_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 80.496 255.96 80.52 ;
    END
  END gray_data[25]
  PIN gray_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 80.592 255.96 80.616 ;
    END
  END gray_data[26]
  PIN gray_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 80.688 255.96 80.712 ;
    END
  END gray_data[27]
  PIN gray_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 80.784 255.96 80.808 ;
    END
  END gray_data[28]
  PIN gray_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 80.88 255.96 80.904 ;
    END
  END gray_data[29]
  PIN gray_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 80.976 255.96 81 ;
    END
  END gray_data[2]
  PIN gray_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 81.072 255.96 81.096 ;
    END
  END gray_data[30]
  PIN gray_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 81.168 255.96 81.192 ;
    END
  END gray_data[31]
  PIN gray_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 81.264 255.96 81.288 ;
    END
  END gray_data[32]
  PIN gray_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 81.36 255.96 81.384 ;
    END
  END gray_data[33]
  PIN gray_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 81.456 255.96 81.48 ;
    END
  END gray_data[34]
  PIN gray_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 81.552 255.96 81.576 ;
    END
  END gray_data[35]
  PIN gray_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 81.648 255.96 81.672 ;
    END
  END gray_data[36]
  PIN gray_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 81.744 255.96 81.768 ;
    END
  END gray_data[37]
  PIN gray_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 81.84 255.96 81.864 ;
    END
  END gray_data[38]
  PIN gray_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 81.936 255.96 81.96 ;
    END
  END gray_data[39]
  PIN gray_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 82.032 255.96 82.056 ;
    END
  END gray_data[3]
  PIN gray_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 82.128 255.96 82.152 ;
    END
  END gray_data[40]
  PIN gray_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 82.224 255.96 82.248 ;
    END
  END gray_data[41]
  PIN gray_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 75.888 255.96 75.912 ;
    END
  END gray_data[42]
  PIN gray_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 78.768 255.96 78.792 ;
    END
  END gray_data[43]
  PIN gray_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 78.672 255.96 78.696 ;
    END
  END gray_data[44]
  PIN gray_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 78.576 255.96 78.6 ;
    END
  END gray_data[45]
  PIN gray_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 78.48 255.96 78.504 ;
    END
  END gray_data[46]
  PIN gray_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 78.384 255.96 78.408 ;
    END
  END gray_data[47]
  PIN gray_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 78.288 255.96 78.312 ;
    END
  END gray_data[48]
  PIN gray_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 78.192 255.96 78.216 ;
    END
  END gray_data[49]
  PIN gray_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 78.096 255.96 78.12 ;
    END
  END gray_data[4]
  PIN gray_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 78 255.96 78.024 ;
    END
  END gray_data[50]
  PIN gray_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 77.904 255.96 77.928 ;
    END
  END gray_data[51]
  PIN gray_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 77.808 255.96 77.832 ;
    END
  END gray_data[52]
  PIN gray_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 77.712 255.96 77.736 ;
    END
  END gray_data[53]
  PIN gray_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 77.616 255.96 77.64 ;
    END
  END gray_data[54]
  PIN gray_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 77.52 255.96 77.544 ;
    END
  END gray_data[55]
  PIN gray_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 77.424 255.96 77.448 ;
    END
  END gray_data[56]
  PIN gray_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 77.328 255.96 77.352 ;
    END
  END gray_data[57]
  PIN gray_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 77.232 255.96 77.256 ;
    END
  END gray_data[58]
  PIN gray_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 77.136 255.96 77.16 ;
    END
  END gray_data[59]
  PIN gray_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 77.04 255.96 77.064 ;
    END
  END gray_data[5]
  PIN gray_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 76.944 255.96 76.968 ;
    END
  END gray_data[60]
  PIN gray_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 76.848 255.96 76.872 ;
    END
  END gray_data[61]
  PIN gray_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 76.752 255.96 76.776 ;
    END
  END gray_data[62]
  PIN gray_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 76.656 255.96 76.68 ;
    END
  END gray_data[63]
  PIN gray_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 76.56 255.96 76.584 ;
    END
  END gray_data[6]
  PIN gray_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 76.464 255.96 76.488 ;
    END
  END gray_data[7]
  PIN gray_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 76.368 255.96 76.392 ;
    END
  END gray_data[8]
  PIN gray_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 76.272 255.96 76.296 ;
    END
  END gray_data[9]
  PIN gray_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 76.176 255.96 76.2 ;
    END
  END gray_last
  PIN gray_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 76.08 255.96 76.104 ;
    END
  END gray_ready
  PIN gray_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  255.876 75.984 255.96 76.008 ;
    END
  END gray_valid
  PIN ring_capture
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.176 0 124.2 0.084 ;
    END
  END ring_capture
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.992 0 131.016 0.084 ;
    END
  END ring_clk
  PIN ring_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.664 0 131.688 0.084 ;
    END
  END ring_in
  PIN ring_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.76 0 131.784 0.084 ;
    END
  END ring_out
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.752 0 124.776 0.084 ;
    END
  END ring_rst_n
  PIN ring_shift
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.472 0 131.496 0.084 ;
    END
  END ring_shift
  PIN ring_update
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.088 0 131.112 0.084 ;
    END
  END ring_update
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.56 0 124.584 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.464 0 124.488 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.664 0 59.688 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.76 0 59.784 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.856 0 59.88 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.952 0 59.976 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.048 0 60.072 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.144 0 60.168 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.24 0 60.264 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.336 0 60.36 0.084 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.848 0 124.872 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.184 0 131.208 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.656 0 124.68 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.568 0 131.592 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.944 0 124.968 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.28 0 131.304 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.272 0 124.296 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.368 0 124.392 0.084 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.376 0 131.4 0.084 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  252.125 2.125 254.125 168.489 ;
        RECT  245.875 2.125 247.875 168.489 ;
        RECT  239.625 2.125 241.625 168.489 ;
        RECT  233.375 2.125 235.375 168.489 ;
        RECT  227.125 2.125 229.125 168.489 ;
        RECT  220.875 2.125 222.875 168.489 ;
        RECT  214.625 2.125 216.625 168.489 ;
        RECT  208.375 2.125 210.375 168.489 ;
        RECT  202.125 2.125 204.125 168.489 ;
        RECT  195.875 2.125 197.875 168.489 ;
        RECT  189.625 2.125 191.625 168.489 ;
        RECT  183.375 2.125 185.375 168.489 ;
        RECT  177.125 2.125 179.125 168.489 ;
        RECT  170.875 2.125 172.875 168.489 ;
        RECT  164.625 2.125 166.625 168.489 ;
        RECT  158.375 2.125 160.375 168.489 ;
        RECT  152.125 2.125 154.125 168.489 ;
        RECT  145.875 2.125 147.875 168.489 ;
        RECT  139.625 2.125 141.625 168.489 ;
        RECT  133.375 2.125 135.375 168.489 ;
        RECT  127.125 2.125 129.125 168.489 ;
        RECT  120.875 2.125 122.875 168.489 ;
        RECT  114.625 2.125 116.625 168.489 ;
        RECT  108.375 2.125 110.375 168.489 ;
        RECT  102.125 2.125 104.125 168.489 ;
        RECT  95.875 2.125 97.875 168.489 ;
        RECT  89.625 2.125 91.625 168.489 ;
        RECT  83.375 2.125 85.375 168.489 ;
        RECT  77.125 2.125 79.125 168.489 ;
        RECT  70.875 2.125 72.875 168.489 ;
        RECT  64.625 2.125 66.625 168.489 ;
        RECT  58.375 2.125 60.375 168.489 ;
        RECT  52.125 2.125 54.125 168.489 ;
        RECT  45.875 2.125 47.875 168.489 ;
        RECT  39.625 2.125 41.625 168.489 ;
        RECT  33.375 2.125 35.375 168.489 ;
        RECT  27.125 2.125 29.125 168.489 ;
        RECT  20.875 2.125 22.875 168.489 ;
        RECT  14.625 2.125 16.625 168.489 ;
        RECT  8.375 2.125 10.375 168.489 ;
        RECT  2.125 2.125 4.125 168.489 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  249 2.151 251 168.489 ;
        RECT  242.75 2.151 244.75 168.489 ;
        RECT  236.5 2.151 238.5 168.489 ;
        RECT  230.25 2.151 232.25 168.489 ;
        RECT  224 2.151 226 168.489 ;
        RECT  217.75 2.151 219.75 168.489 ;
        RECT  211.5 2.151 213.5 168.489 ;
        RECT  205.25 2.151 207.25 168.489 ;
        RECT  199 2.151 201 168.489 ;
        RECT  192.75 2.151 194.75 168.489 ;
        RECT  186.5 2.151 188.5 168.489 ;
        RECT  180.25 2.151 182.25 168.489 ;
        RECT  174 2.151 176 168.489 ;
        RECT  167.75 2.151 169.75 168.489 ;
        RECT  161.5 2.151 163.5 168.489 ;
        RECT  155.25 2.151 157.25 168.489 ;
        RECT  149 2.151 151 168.489 ;
        RECT  142.75 2.151 144.75 168.489 ;
        RECT  136.5 2.151 138.5 168.489 ;
        RECT  130.25 2.151 132.25 168.489 ;
        RECT  124 2.151 126 168.489 ;
        RECT  117.75 2.151 119.75 168.489 ;
        RECT  111.5 2.151 113.5 168.489 ;
        RECT  105.25 2.151 107.25 168.489 ;
        RECT  99 2.151 101 168.489 ;
        RECT  92.75 2.151 94.75 168.489 ;
        RECT  86.5 2.151 88.5 168.489 ;
        RECT  80.25 2.151 82.25 168.489 ;
        RECT  74 2.151 76 168.489 ;
        RECT  67.75 2.151 69.75 168.489 ;
        RECT  61.5 2.151 63.5 168.489 ;
        RECT  55.25 2.151 57.25 168.489 ;
        RECT  49 2.151 51 168.489 ;
        RECT  42.75 2.151 44.75 168.489 ;
        RECT  36.5 2.151 38.5 168.489 ;
        RECT  30.25 2.151 32.25 168.489 ;
        RECT  24 2.151 26 168.489 ;
        RECT  17.75 2.151 19.75 168.489 ;
        RECT  11.5 2.151 13.5 168.489 ;
        RECT  5.25 2.151 7.25 168.489 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 255.96 169.889 ;
    LAYER LVTP ;
     RECT  0 0 255.96 169.889 ;
    LAYER SLVTN ;
     RECT  0 0 255.96 169.889 ;
    LAYER SLVTP ;
     RECT  0 0 255.96 169.889 ;
    LAYER M1 ;
     RECT  0 0 255.96 169.889 ;
    LAYER M2 ;
     RECT  0 0 255.96 169.889 ;
    LAYER M3 ;
     RECT  0 0 255.96 169.889 ;
    LAYER M4 ;
     RECT  0 0 255.96 169.889 ;
    LAYER M5 ;
     RECT  0 0 255.96 169.889 ;
    LAYER M6 ;
     RECT  0 0 255.96 169.889 ;
    LAYER M7 ;
     RECT  0 0 255.96 169.889 ;
    LAYER M8 ;
     RECT  0 0 255.96 169.889 ;
    LAYER M9 ;
     RECT  0 0 255.96 169.889 ;
  END
END drumlin_rast
END LIBRARY
