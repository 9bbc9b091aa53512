# Zaruma-FTE PLL abstract
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fte_pll
  CLASS BLOCK ;
  FOREIGN fte_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 40.000 BY 32.000 ;
  SYMMETRY X Y ;

  # signal pins on the east face, centered on M4 tracks (0.012 + n x 0.048 um from the origin)
  PIN ref_in
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 39.760 2.976 40.000 3.000 ;
    END
  END ref_in
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 39.760 15.984 40.000 16.008 ;
    END
  END clk_out
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 18.000 40.000 18.024 ;
    END
  END lock
  PIN pll_reset
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 18.432 40.000 18.456 ;
    END
  END pll_reset
  PIN pll_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 18.864 40.000 18.888 ;
    END
  END pll_enable
  PIN div_word[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 19.296 40.000 19.320 ;
    END
  END div_word[0]
  PIN div_word[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 19.728 40.000 19.752 ;
    END
  END div_word[1]
  PIN div_word[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 20.160 40.000 20.184 ;
    END
  END div_word[2]
  PIN div_word[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 20.592 40.000 20.616 ;
    END
  END div_word[3]
  PIN div_word[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 21.024 40.000 21.048 ;
    END
  END div_word[4]
  PIN div_word[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 21.456 40.000 21.480 ;
    END
  END div_word[5]
  PIN div_word[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 21.888 40.000 21.912 ;
    END
  END div_word[6]
  PIN div_word[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 22.320 40.000 22.344 ;
    END
  END div_word[7]
  PIN div_word[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 22.752 40.000 22.776 ;
    END
  END div_word[8]
  PIN div_word[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 23.184 40.000 23.208 ;
    END
  END div_word[9]
  PIN div_word[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 23.616 40.000 23.640 ;
    END
  END div_word[10]
  PIN div_word[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 24.048 40.000 24.072 ;
    END
  END div_word[11]
  PIN div_word[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 24.480 40.000 24.504 ;
    END
  END div_word[12]
  PIN div_word[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 24.912 40.000 24.936 ;
    END
  END div_word[13]
  PIN div_word[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 25.344 40.000 25.368 ;
    END
  END div_word[14]
  PIN div_word[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 25.776 40.000 25.800 ;
    END
  END div_word[15]
  PIN div_word[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 26.208 40.000 26.232 ;
    END
  END div_word[16]
  PIN div_word[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 26.640 40.000 26.664 ;
    END
  END div_word[17]
  PIN div_word[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 27.072 40.000 27.096 ;
    END
  END div_word[18]
  PIN div_word[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 27.504 40.000 27.528 ;
    END
  END div_word[19]
  PIN div_word[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 27.936 40.000 27.960 ;
    END
  END div_word[20]
  PIN div_word[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 28.368 40.000 28.392 ;
    END
  END div_word[21]
  PIN div_word[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 28.800 40.000 28.824 ;
    END
  END div_word[22]
  PIN div_word[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.760 29.232 40.000 29.256 ;
    END
  END div_word[23]

  # supplies as M8 stripes across the body, alternating, so M9 straps above reach both
  PIN VDD_PLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.400 2.700 39.600 4.300 ;
        RECT 0.400 12.700 39.600 14.300 ;
        RECT 0.400 22.700 39.600 24.300 ;
    END
  END VDD_PLL
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.400 7.700 39.600 9.300 ;
        RECT 0.400 17.700 39.600 19.300 ;
        RECT 0.400 27.700 39.600 29.300 ;
    END
  END VSS

  # whole body blocked from M1 to M7, so no signal is routed over the PLL
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 32.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 32.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 32.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 40.000 32.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 40.000 32.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 40.000 32.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 40.000 32.000 ;
  END
END fte_pll

END LIBRARY
