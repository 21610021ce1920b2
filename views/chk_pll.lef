# ----------------------------------------------------------------------
# chk_pll.lef   PLL abstract, written by chk_pll_views.py
# ----------------------------------------------------------------------

VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO chk_pll
  CLASS BLOCK ;
  FOREIGN chk_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 30.000 BY 30.000 ;
  SYMMETRY X Y ;
  PIN REF
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 9.456 0.000 9.480 0.240 ;
    END
  END REF
  PIN CLKOUT
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 10.464 0.000 10.488 0.240 ;
    END
  END CLKOUT
  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.472 0.000 11.496 0.240 ;
    END
  END LOCK
  PIN BYPASS
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.480 0.000 12.504 0.240 ;
    END
  END BYPASS
  PIN DIV[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.488 0.000 13.512 0.240 ;
    END
  END DIV[0]
  PIN DIV[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.496 0.000 14.520 0.240 ;
    END
  END DIV[1]
  PIN DIV[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.504 0.000 15.528 0.240 ;
    END
  END DIV[2]
  PIN DIV[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.512 0.000 16.536 0.240 ;
    END
  END DIV[3]
  PIN DIV[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.520 0.000 17.544 0.240 ;
    END
  END DIV[4]
  PIN DIV[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.528 0.000 18.552 0.240 ;
    END
  END DIV[5]
  PIN DIV[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.536 0.000 19.560 0.240 ;
    END
  END DIV[6]
  PIN DIV[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.544 0.000 20.568 0.240 ;
    END
  END DIV[7]
  PIN VDDPLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 2.016 0.000 3.000 2.000 ;
    END
  END VDDPLL
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 26.976 0.000 27.960 2.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 1.916 0.440 ;
      RECT 3.100 0.000 9.256 0.440 ;
      RECT 9.680 0.000 10.264 0.440 ;
      RECT 10.688 0.000 11.272 0.440 ;
      RECT 11.696 0.000 12.280 0.440 ;
      RECT 12.704 0.000 13.288 0.440 ;
      RECT 13.712 0.000 14.296 0.440 ;
      RECT 14.720 0.000 15.304 0.440 ;
      RECT 15.728 0.000 16.312 0.440 ;
      RECT 16.736 0.000 17.320 0.440 ;
      RECT 17.744 0.000 18.328 0.440 ;
      RECT 18.752 0.000 19.336 0.440 ;
      RECT 19.760 0.000 20.344 0.440 ;
      RECT 20.768 0.000 26.876 0.440 ;
      RECT 28.060 0.000 30.000 0.440 ;
      RECT 0.000 0.440 1.916 2.100 ;
      RECT 3.100 0.440 26.876 2.100 ;
      RECT 28.060 0.440 30.000 2.100 ;
      RECT 0.000 2.100 30.000 30.000 ;
  END
END chk_pll

END LIBRARY
