# ----------------------------------------------------------------------------
# pll_core.lef    Abstract view of the clock synthesizer macro
# ----------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pll_core
  CLASS BLOCK ;
  FOREIGN pll_core 0 0 ;
  ORIGIN 0 0 ;
  SIZE 22.000 BY 22.000 ;
  SYMMETRY X Y ;

  # ---------------------------------------------------------------------------
  # Reference clock, south edge
  # ---------------------------------------------------------------------------

  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 20.160 0.000 20.184 0.240 ;
    END
  END ref_clk

  # ---------------------------------------------------------------------------
  # Output clock, lock and settings, east edge
  # ---------------------------------------------------------------------------

  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 21.760 19.968 22.000 19.992 ;
    END
  END clk_out

  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 16.992 22.000 17.016 ;
    END
  END lock

  PIN refdiv[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 15.552 22.000 15.576 ;
    END
  END refdiv[3]

  PIN refdiv[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 15.072 22.000 15.096 ;
    END
  END refdiv[2]

  PIN refdiv[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 14.592 22.000 14.616 ;
    END
  END refdiv[1]

  PIN refdiv[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 14.112 22.000 14.136 ;
    END
  END refdiv[0]

  PIN fbdiv[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 13.152 22.000 13.176 ;
    END
  END fbdiv[6]

  PIN fbdiv[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 12.672 22.000 12.696 ;
    END
  END fbdiv[5]

  PIN fbdiv[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 12.192 22.000 12.216 ;
    END
  END fbdiv[4]

  PIN fbdiv[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 11.712 22.000 11.736 ;
    END
  END fbdiv[3]

  PIN fbdiv[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 11.232 22.000 11.256 ;
    END
  END fbdiv[2]

  PIN fbdiv[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 10.752 22.000 10.776 ;
    END
  END fbdiv[1]

  PIN fbdiv[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 10.272 22.000 10.296 ;
    END
  END fbdiv[0]

  PIN bypass
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 21.760 9.312 22.000 9.336 ;
    END
  END bypass

  # ---------------------------------------------------------------------------
  # Supply stripes on M7
  # ---------------------------------------------------------------------------

  PIN VDDPLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1.792 0.128 2.336 21.872 ;
        RECT 6.912 0.128 7.456 21.872 ;
        RECT 12.032 0.128 12.576 21.872 ;
        RECT 17.152 0.128 17.696 21.872 ;
    END
  END VDDPLL

  PIN VSSPLL
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 4.352 0.128 4.896 21.872 ;
        RECT 9.472 0.128 10.016 21.872 ;
        RECT 14.592 0.128 15.136 21.872 ;
        RECT 19.712 0.128 20.256 21.872 ;
    END
  END VSSPLL

  # ---------------------------------------------------------------------------
  # Obstructions
  # ---------------------------------------------------------------------------

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 22.000 22.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 22.000 22.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 22.000 22.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 21.712 22.000 ;
      RECT 21.712 0.000 22.000 9.228 ;
      RECT 21.712 9.420 22.000 10.188 ;
      RECT 21.712 10.380 22.000 10.668 ;
      RECT 21.712 10.860 22.000 11.148 ;
      RECT 21.712 11.340 22.000 11.628 ;
      RECT 21.712 11.820 22.000 12.108 ;
      RECT 21.712 12.300 22.000 12.588 ;
      RECT 21.712 12.780 22.000 13.068 ;
      RECT 21.712 13.260 22.000 14.028 ;
      RECT 21.712 14.220 22.000 14.508 ;
      RECT 21.712 14.700 22.000 14.988 ;
      RECT 21.712 15.180 22.000 15.468 ;
      RECT 21.712 15.660 22.000 16.908 ;
      RECT 21.712 17.100 22.000 19.884 ;
      RECT 21.712 20.076 22.000 22.000 ;
    LAYER M5 ;
      RECT 0.000 0.288 22.000 22.000 ;
      RECT 0.000 0.000 20.076 0.288 ;
      RECT 20.268 0.000 22.000 0.288 ;
    LAYER M6 ;
      RECT 0.000 0.000 22.000 22.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 22.000 22.000 ;
  END

END pll_core

END LIBRARY
