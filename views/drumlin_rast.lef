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
  SIZE 268.92 BY 179.28 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.436 0 134.484 0.192 ;
    END
  END clk
  PIN edge_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.896 0.084 82.92 ;
    END
  END edge_data[0]
  PIN edge_data[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.264 0.084 81.288 ;
    END
  END edge_data[100]
  PIN edge_data[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.768 0.084 78.792 ;
    END
  END edge_data[101]
  PIN edge_data[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.976 0.084 81 ;
    END
  END edge_data[102]
  PIN edge_data[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.112 0.084 80.136 ;
    END
  END edge_data[103]
  PIN edge_data[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.304 0.084 80.328 ;
    END
  END edge_data[104]
  PIN edge_data[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.744 0.084 81.768 ;
    END
  END edge_data[105]
  PIN edge_data[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.016 0.084 80.04 ;
    END
  END edge_data[106]
  PIN edge_data[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.8 0.084 82.824 ;
    END
  END edge_data[107]
  PIN edge_data[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.936 0.084 81.96 ;
    END
  END edge_data[108]
  PIN edge_data[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.864 0.084 78.888 ;
    END
  END edge_data[109]
  PIN edge_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.368 0.084 88.392 ;
    END
  END edge_data[10]
  PIN edge_data[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.512 0.084 82.536 ;
    END
  END edge_data[110]
  PIN edge_data[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.552 0.084 81.576 ;
    END
  END edge_data[111]
  PIN edge_data[112]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.208 0.084 80.232 ;
    END
  END edge_data[112]
  PIN edge_data[113]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.248 0.084 79.272 ;
    END
  END edge_data[113]
  PIN edge_data[114]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.608 0.084 82.632 ;
    END
  END edge_data[114]
  PIN edge_data[115]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.576 0.084 78.6 ;
    END
  END edge_data[115]
  PIN edge_data[116]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.072 0.084 81.096 ;
    END
  END edge_data[116]
  PIN edge_data[117]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.648 0.084 81.672 ;
    END
  END edge_data[117]
  PIN edge_data[118]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.84 0.084 81.864 ;
    END
  END edge_data[118]
  PIN edge_data[119]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.416 0.084 82.44 ;
    END
  END edge_data[119]
  PIN edge_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.432 0.084 84.456 ;
    END
  END edge_data[11]
  PIN edge_data[120]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.632 0.084 79.656 ;
    END
  END edge_data[120]
  PIN edge_data[121]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.168 0.084 81.192 ;
    END
  END edge_data[121]
  PIN edge_data[122]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.4 0.084 80.424 ;
    END
  END edge_data[122]
  PIN edge_data[123]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.92 0.084 79.944 ;
    END
  END edge_data[123]
  PIN edge_data[124]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.704 0.084 82.728 ;
    END
  END edge_data[124]
  PIN edge_data[125]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.728 0.084 79.752 ;
    END
  END edge_data[125]
  PIN edge_data[126]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.592 0.084 80.616 ;
    END
  END edge_data[126]
  PIN edge_data[127]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.672 0.084 78.696 ;
    END
  END edge_data[127]
  PIN edge_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.808 0.084 89.832 ;
    END
  END edge_data[12]
  PIN edge_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.088 0.084 83.112 ;
    END
  END edge_data[13]
  PIN edge_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.736 0.084 86.76 ;
    END
  END edge_data[14]
  PIN edge_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.472 0.084 83.496 ;
    END
  END edge_data[15]
  PIN edge_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.024 0.084 87.048 ;
    END
  END edge_data[16]
  PIN edge_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.68 0.084 85.704 ;
    END
  END edge_data[17]
  PIN edge_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.424 0.084 89.448 ;
    END
  END edge_data[18]
  PIN edge_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.24 0.084 84.264 ;
    END
  END edge_data[19]
  PIN edge_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.544 0.084 86.568 ;
    END
  END edge_data[1]
  PIN edge_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.288 0.084 90.312 ;
    END
  END edge_data[20]
  PIN edge_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.328 0.084 89.352 ;
    END
  END edge_data[21]
  PIN edge_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.448 0.084 86.472 ;
    END
  END edge_data[22]
  PIN edge_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.48 0.084 90.504 ;
    END
  END edge_data[23]
  PIN edge_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.984 0.084 88.008 ;
    END
  END edge_data[24]
  PIN edge_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.144 0.084 84.168 ;
    END
  END edge_data[25]
  PIN edge_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.864 0.084 90.888 ;
    END
  END edge_data[26]
  PIN edge_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.52 0.084 89.544 ;
    END
  END edge_data[27]
  PIN edge_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.376 0.084 83.4 ;
    END
  END edge_data[28]
  PIN edge_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.136 0.084 89.16 ;
    END
  END edge_data[29]
  PIN edge_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.792 0.084 87.816 ;
    END
  END edge_data[2]
  PIN edge_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.16 0.084 86.184 ;
    END
  END edge_data[30]
  PIN edge_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.616 0.084 89.64 ;
    END
  END edge_data[31]
  PIN edge_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.12 0.084 87.144 ;
    END
  END edge_data[32]
  PIN edge_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.28 0.084 83.304 ;
    END
  END edge_data[33]
  PIN edge_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.576 0.084 90.6 ;
    END
  END edge_data[34]
  PIN edge_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.6 0.084 87.624 ;
    END
  END edge_data[35]
  PIN edge_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.968 0.084 85.992 ;
    END
  END edge_data[36]
  PIN edge_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.096 0.084 90.12 ;
    END
  END edge_data[37]
  PIN edge_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.176 0.084 88.2 ;
    END
  END edge_data[38]
  PIN edge_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.872 0.084 85.896 ;
    END
  END edge_data[39]
  PIN edge_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.848 0.084 88.872 ;
    END
  END edge_data[3]
  PIN edge_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.408 0.084 87.432 ;
    END
  END edge_data[40]
  PIN edge_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.776 0.084 85.8 ;
    END
  END edge_data[41]
  PIN edge_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.672 0.084 90.696 ;
    END
  END edge_data[42]
  PIN edge_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.752 0.084 88.776 ;
    END
  END edge_data[43]
  PIN edge_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.184 0.084 83.208 ;
    END
  END edge_data[44]
  PIN edge_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.048 0.084 84.072 ;
    END
  END edge_data[45]
  PIN edge_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.216 0.084 87.24 ;
    END
  END edge_data[46]
  PIN edge_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.584 0.084 85.608 ;
    END
  END edge_data[47]
  PIN edge_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.08 0.084 88.104 ;
    END
  END edge_data[48]
  PIN edge_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.384 0.084 90.408 ;
    END
  END edge_data[49]
  PIN edge_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.488 0.084 85.512 ;
    END
  END edge_data[4]
  PIN edge_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.296 0.084 85.32 ;
    END
  END edge_data[50]
  PIN edge_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.952 0.084 83.976 ;
    END
  END edge_data[51]
  PIN edge_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.392 0.084 85.416 ;
    END
  END edge_data[52]
  PIN edge_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.232 0.084 89.256 ;
    END
  END edge_data[53]
  PIN edge_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.464 0.084 88.488 ;
    END
  END edge_data[54]
  PIN edge_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.912 0.084 84.936 ;
    END
  END edge_data[55]
  PIN edge_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.56 0.084 88.584 ;
    END
  END edge_data[56]
  PIN edge_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.832 0.084 86.856 ;
    END
  END edge_data[57]
  PIN edge_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.2 0.084 85.224 ;
    END
  END edge_data[58]
  PIN edge_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.856 0.084 83.88 ;
    END
  END edge_data[59]
  PIN edge_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.504 0.084 87.528 ;
    END
  END edge_data[5]
  PIN edge_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.944 0.084 88.968 ;
    END
  END edge_data[60]
  PIN edge_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.104 0.084 85.128 ;
    END
  END edge_data[61]
  PIN edge_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.272 0.084 88.296 ;
    END
  END edge_data[62]
  PIN edge_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.312 0.084 87.336 ;
    END
  END edge_data[63]
  PIN edge_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.76 0.084 83.784 ;
    END
  END edge_data[64]
  PIN edge_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.008 0.084 85.032 ;
    END
  END edge_data[65]
  PIN edge_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.256 0.084 86.28 ;
    END
  END edge_data[66]
  PIN edge_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.888 0.084 87.912 ;
    END
  END edge_data[67]
  PIN edge_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90 0.084 90.024 ;
    END
  END edge_data[68]
  PIN edge_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.664 0.084 83.688 ;
    END
  END edge_data[69]
  PIN edge_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.04 0.084 89.064 ;
    END
  END edge_data[6]
  PIN edge_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.696 0.084 87.72 ;
    END
  END edge_data[70]
  PIN edge_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.904 0.084 89.928 ;
    END
  END edge_data[71]
  PIN edge_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.816 0.084 84.84 ;
    END
  END edge_data[72]
  PIN edge_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.064 0.084 86.088 ;
    END
  END edge_data[73]
  PIN edge_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.352 0.084 86.376 ;
    END
  END edge_data[74]
  PIN edge_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.992 0.084 83.016 ;
    END
  END edge_data[75]
  PIN edge_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.72 0.084 84.744 ;
    END
  END edge_data[76]
  PIN edge_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.656 0.084 88.68 ;
    END
  END edge_data[77]
  PIN edge_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.64 0.084 86.664 ;
    END
  END edge_data[78]
  PIN edge_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.712 0.084 89.736 ;
    END
  END edge_data[79]
  PIN edge_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.624 0.084 84.648 ;
    END
  END edge_data[7]
  PIN edge_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.192 0.084 90.216 ;
    END
  END edge_data[80]
  PIN edge_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.568 0.084 83.592 ;
    END
  END edge_data[81]
  PIN edge_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.344 0.084 79.368 ;
    END
  END edge_data[82]
  PIN edge_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.32 0.084 82.344 ;
    END
  END edge_data[83]
  PIN edge_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.96 0.084 78.984 ;
    END
  END edge_data[84]
  PIN edge_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.456 0.084 81.48 ;
    END
  END edge_data[85]
  PIN edge_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.48 0.084 78.504 ;
    END
  END edge_data[86]
  PIN edge_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.224 0.084 82.248 ;
    END
  END edge_data[87]
  PIN edge_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.688 0.084 80.712 ;
    END
  END edge_data[88]
  PIN edge_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.44 0.084 79.464 ;
    END
  END edge_data[89]
  PIN edge_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.336 0.084 84.36 ;
    END
  END edge_data[8]
  PIN edge_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.056 0.084 79.08 ;
    END
  END edge_data[90]
  PIN edge_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.128 0.084 82.152 ;
    END
  END edge_data[91]
  PIN edge_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.032 0.084 82.056 ;
    END
  END edge_data[92]
  PIN edge_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.784 0.084 80.808 ;
    END
  END edge_data[93]
  PIN edge_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.536 0.084 79.56 ;
    END
  END edge_data[94]
  PIN edge_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.824 0.084 79.848 ;
    END
  END edge_data[95]
  PIN edge_data[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.36 0.084 81.384 ;
    END
  END edge_data[96]
  PIN edge_data[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.152 0.084 79.176 ;
    END
  END edge_data[97]
  PIN edge_data[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.496 0.084 80.52 ;
    END
  END edge_data[98]
  PIN edge_data[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.88 0.084 80.904 ;
    END
  END edge_data[99]
  PIN edge_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.528 0.084 84.552 ;
    END
  END edge_data[9]
  PIN edge_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.768 0.084 90.792 ;
    END
  END edge_ready
  PIN edge_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.928 0.084 86.952 ;
    END
  END edge_valid
  PIN gray_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 84.528 268.92 84.552 ;
    END
  END gray_data[0]
  PIN gray_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 89.616 268.92 89.64 ;
    END
  END gray_data[10]
  PIN gray_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 89.52 268.92 89.544 ;
    END
  END gray_data[11]
  PIN gray_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 89.712 268.92 89.736 ;
    END
  END gray_data[12]
  PIN gray_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 89.424 268.92 89.448 ;
    END
  END gray_data[13]
  PIN gray_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 89.328 268.92 89.352 ;
    END
  END gray_data[14]
  PIN gray_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 89.232 268.92 89.256 ;
    END
  END gray_data[15]
  PIN gray_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 89.808 268.92 89.832 ;
    END
  END gray_data[16]
  PIN gray_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 89.136 268.92 89.16 ;
    END
  END gray_data[17]
  PIN gray_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 89.04 268.92 89.064 ;
    END
  END gray_data[18]
  PIN gray_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 88.944 268.92 88.968 ;
    END
  END gray_data[19]
  PIN gray_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 89.904 268.92 89.928 ;
    END
  END gray_data[1]
  PIN gray_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 88.848 268.92 88.872 ;
    END
  END gray_data[20]
  PIN gray_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 88.752 268.92 88.776 ;
    END
  END gray_data[21]
  PIN gray_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 88.656 268.92 88.68 ;
    END
  END gray_data[22]
  PIN gray_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 90 268.92 90.024 ;
    END
  END gray_data[23]
  PIN gray_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 88.56 268.92 88.584 ;
    END
  END gray_data[24]
  PIN gray_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 88.464 268.92 88.488 ;
    END
  END gray_data[25]
  PIN gray_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 88.368 268.92 88.392 ;
    END
  END gray_data[26]
  PIN gray_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 90.096 268.92 90.12 ;
    END
  END gray_data[27]
  PIN gray_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 88.272 268.92 88.296 ;
    END
  END gray_data[28]
  PIN gray_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 88.176 268.92 88.2 ;
    END
  END gray_data[29]
  PIN gray_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 88.08 268.92 88.104 ;
    END
  END gray_data[2]
  PIN gray_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 90.192 268.92 90.216 ;
    END
  END gray_data[30]
  PIN gray_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 87.984 268.92 88.008 ;
    END
  END gray_data[31]
  PIN gray_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 87.888 268.92 87.912 ;
    END
  END gray_data[32]
  PIN gray_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 87.792 268.92 87.816 ;
    END
  END gray_data[33]
  PIN gray_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 90.288 268.92 90.312 ;
    END
  END gray_data[34]
  PIN gray_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 87.696 268.92 87.72 ;
    END
  END gray_data[35]
  PIN gray_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 87.6 268.92 87.624 ;
    END
  END gray_data[36]
  PIN gray_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 87.504 268.92 87.528 ;
    END
  END gray_data[37]
  PIN gray_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 90.384 268.92 90.408 ;
    END
  END gray_data[38]
  PIN gray_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 87.408 268.92 87.432 ;
    END
  END gray_data[39]
  PIN gray_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 87.312 268.92 87.336 ;
    END
  END gray_data[3]
  PIN gray_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 87.216 268.92 87.24 ;
    END
  END gray_data[40]
  PIN gray_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 90.48 268.92 90.504 ;
    END
  END gray_data[41]
  PIN gray_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 87.12 268.92 87.144 ;
    END
  END gray_data[42]
  PIN gray_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 87.024 268.92 87.048 ;
    END
  END gray_data[43]
  PIN gray_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 86.928 268.92 86.952 ;
    END
  END gray_data[44]
  PIN gray_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 90.576 268.92 90.6 ;
    END
  END gray_data[45]
  PIN gray_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 86.832 268.92 86.856 ;
    END
  END gray_data[46]
  PIN gray_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 86.736 268.92 86.76 ;
    END
  END gray_data[47]
  PIN gray_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 86.64 268.92 86.664 ;
    END
  END gray_data[48]
  PIN gray_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 90.672 268.92 90.696 ;
    END
  END gray_data[49]
  PIN gray_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 86.544 268.92 86.568 ;
    END
  END gray_data[4]
  PIN gray_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 86.448 268.92 86.472 ;
    END
  END gray_data[50]
  PIN gray_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 86.352 268.92 86.376 ;
    END
  END gray_data[51]
  PIN gray_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 90.768 268.92 90.792 ;
    END
  END gray_data[52]
  PIN gray_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 86.256 268.92 86.28 ;
    END
  END gray_data[53]
  PIN gray_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 86.16 268.92 86.184 ;
    END
  END gray_data[54]
  PIN gray_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 86.064 268.92 86.088 ;
    END
  END gray_data[55]
  PIN gray_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 90.864 268.92 90.888 ;
    END
  END gray_data[56]
  PIN gray_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 85.968 268.92 85.992 ;
    END
  END gray_data[57]
  PIN gray_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 85.872 268.92 85.896 ;
    END
  END gray_data[58]
  PIN gray_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 85.776 268.92 85.8 ;
    END
  END gray_data[59]
  PIN gray_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 85.68 268.92 85.704 ;
    END
  END gray_data[5]
  PIN gray_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 85.584 268.92 85.608 ;
    END
  END gray_data[60]
  PIN gray_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 85.488 268.92 85.512 ;
    END
  END gray_data[61]
  PIN gray_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 85.392 268.92 85.416 ;
    END
  END gray_data[62]
  PIN gray_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 85.296 268.92 85.32 ;
    END
  END gray_data[63]
  PIN gray_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 85.2 268.92 85.224 ;
    END
  END gray_data[6]
  PIN gray_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 85.104 268.92 85.128 ;
    END
  END gray_data[7]
  PIN gray_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 85.008 268.92 85.032 ;
    END
  END gray_data[8]
  PIN gray_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 84.912 268.92 84.936 ;
    END
  END gray_data[9]
  PIN gray_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 84.816 268.92 84.84 ;
    END
  END gray_last
  PIN gray_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 84.72 268.92 84.744 ;
    END
  END gray_ready
  PIN gray_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  268.836 84.624 268.92 84.648 ;
    END
  END gray_valid
  PIN ring_capture
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.744 0 129.768 0.084 ;
    END
  END ring_capture
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.376 0 131.4 0.084 ;
    END
  END ring_clk
  PIN ring_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.28 0 131.304 0.084 ;
    END
  END ring_in
  PIN ring_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.184 0 131.208 0.084 ;
    END
  END ring_out
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.088 0 131.112 0.084 ;
    END
  END ring_rst_n
  PIN ring_shift
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.992 0 131.016 0.084 ;
    END
  END ring_shift
  PIN ring_update
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.896 0 130.92 0.084 ;
    END
  END ring_update
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.8 0 130.824 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.704 0 130.728 0.084 ;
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
        RECT  130.608 0 130.632 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.512 0 130.536 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.416 0 130.44 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.32 0 130.344 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.224 0 130.248 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.128 0 130.152 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.032 0 130.056 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.936 0 129.96 0.084 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.84 0 129.864 0.084 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  264.625 2.125 266.625 177.129 ;
        RECT  258.375 2.125 260.375 177.129 ;
        RECT  252.125 2.125 254.125 177.129 ;
        RECT  245.875 2.125 247.875 177.129 ;
        RECT  239.625 2.125 241.625 177.129 ;
        RECT  233.375 2.125 235.375 177.129 ;
        RECT  227.125 2.125 229.125 177.129 ;
        RECT  220.875 2.125 222.875 177.129 ;
        RECT  214.625 2.125 216.625 177.129 ;
        RECT  208.375 2.125 210.375 177.129 ;
        RECT  202.125 2.125 204.125 177.129 ;
        RECT  195.875 2.125 197.875 177.129 ;
        RECT  189.625 2.125 191.625 177.129 ;
        RECT  183.375 2.125 185.375 177.129 ;
        RECT  177.125 2.125 179.125 177.129 ;
        RECT  170.875 2.125 172.875 177.129 ;
        RECT  164.625 2.125 166.625 177.129 ;
        RECT  158.375 2.125 160.375 177.129 ;
        RECT  152.125 2.125 154.125 177.129 ;
        RECT  145.875 2.125 147.875 177.129 ;
        RECT  139.625 2.125 141.625 177.129 ;
        RECT  133.375 2.125 135.375 177.129 ;
        RECT  127.125 2.125 129.125 177.129 ;
        RECT  120.875 2.125 122.875 177.129 ;
        RECT  114.625 2.125 116.625 177.129 ;
        RECT  108.375 2.125 110.375 177.129 ;
        RECT  102.125 2.125 104.125 177.129 ;
        RECT  95.875 2.125 97.875 177.129 ;
        RECT  89.625 2.125 91.625 177.129 ;
        RECT  83.375 2.125 85.375 177.129 ;
        RECT  77.125 2.125 79.125 177.129 ;
        RECT  70.875 2.125 72.875 177.129 ;
        RECT  64.625 2.125 66.625 177.129 ;
        RECT  58.375 2.125 60.375 177.129 ;
        RECT  52.125 2.125 54.125 177.129 ;
        RECT  45.875 2.125 47.875 177.129 ;
        RECT  39.625 2.125 41.625 177.129 ;
        RECT  33.375 2.125 35.375 177.129 ;
        RECT  27.125 2.125 29.125 177.129 ;
        RECT  20.875 2.125 22.875 177.129 ;
        RECT  14.625 2.125 16.625 177.129 ;
        RECT  8.375 2.125 10.375 177.129 ;
        RECT  2.125 2.125 4.125 177.129 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  261.5 2.151 263.5 177.129 ;
        RECT  255.25 2.151 257.25 177.129 ;
        RECT  249 2.151 251 177.129 ;
        RECT  242.75 2.151 244.75 177.129 ;
        RECT  236.5 2.151 238.5 177.129 ;
        RECT  230.25 2.151 232.25 177.129 ;
        RECT  224 2.151 226 177.129 ;
        RECT  217.75 2.151 219.75 177.129 ;
        RECT  211.5 2.151 213.5 177.129 ;
        RECT  205.25 2.151 207.25 177.129 ;
        RECT  199 2.151 201 177.129 ;
        RECT  192.75 2.151 194.75 177.129 ;
        RECT  186.5 2.151 188.5 177.129 ;
        RECT  180.25 2.151 182.25 177.129 ;
        RECT  174 2.151 176 177.129 ;
        RECT  167.75 2.151 169.75 177.129 ;
        RECT  161.5 2.151 163.5 177.129 ;
        RECT  155.25 2.151 157.25 177.129 ;
        RECT  149 2.151 151 177.129 ;
        RECT  142.75 2.151 144.75 177.129 ;
        RECT  136.5 2.151 138.5 177.129 ;
        RECT  130.25 2.151 132.25 177.129 ;
        RECT  124 2.151 126 177.129 ;
        RECT  117.75 2.151 119.75 177.129 ;
        RECT  111.5 2.151 113.5 177.129 ;
        RECT  105.25 2.151 107.25 177.129 ;
        RECT  99 2.151 101 177.129 ;
        RECT  92.75 2.151 94.75 177.129 ;
        RECT  86.5 2.151 88.5 177.129 ;
        RECT  80.25 2.151 82.25 177.129 ;
        RECT  74 2.151 76 177.129 ;
        RECT  67.75 2.151 69.75 177.129 ;
        RECT  61.5 2.151 63.5 177.129 ;
        RECT  55.25 2.151 57.25 177.129 ;
        RECT  49 2.151 51 177.129 ;
        RECT  42.75 2.151 44.75 177.129 ;
        RECT  36.5 2.151 38.5 177.129 ;
        RECT  30.25 2.151 32.25 177.129 ;
        RECT  24 2.151 26 177.129 ;
        RECT  17.75 2.151 19.75 177.129 ;
        RECT  11.5 2.151 13.5 177.129 ;
        RECT  5.25 2.151 7.25 177.129 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 268.92 177.944 ;
    LAYER LVTP ;
     RECT  0 0 268.92 177.944 ;
    LAYER SLVTN ;
     RECT  0 0 268.92 177.944 ;
    LAYER SLVTP ;
     RECT  0 0 268.92 177.944 ;
    LAYER M1 ;
     RECT  0 0 268.92 177.944 ;
    LAYER M2 ;
     RECT  0 0 268.92 177.944 ;
    LAYER M3 ;
     RECT  0 0 268.92 177.944 ;
    LAYER M4 ;
     RECT  0 0 268.92 177.944 ;
    LAYER M5 ;
     RECT  0 0 268.92 177.944 ;
    LAYER M6 ;
     RECT  0 0 268.92 177.944 ;
    LAYER M7 ;
     RECT  0 0 268.92 177.944 ;
    LAYER M8 ;
     RECT  0 0 268.92 177.944 ;
    LAYER M9 ;
     RECT  0 0 268.92 177.944 ;
  END
END drumlin_rast
END LIBRARY
