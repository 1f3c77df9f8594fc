# ============================================================================
# supply_sensor.lef : sensor abstract, written by scripts/supply_sensor_lef.py
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO supply_sensor
  CLASS BLOCK ;
  FOREIGN supply_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 20.000 ;
  SYMMETRY X Y ;

  # --------------------------------------------------------------------------
  # Signal pins
  # --------------------------------------------------------------------------
  # The macro must be placed with its origin on the 0.048 um grid to keep
  # these M4 stubs on the top's M4 and M5 tracks.

  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT   4.668   0.000   4.764   0.024 ;
    END
  END clk

  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT   5.628   0.000   5.724   0.024 ;
    END
  END code[0]

  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT   6.588   0.000   6.684   0.024 ;
    END
  END code[1]

  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT   7.548   0.000   7.644   0.024 ;
    END
  END code[2]

  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT   8.508   0.000   8.604   0.024 ;
    END
  END code[3]

  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT   9.468   0.000   9.564   0.024 ;
    END
  END code[4]

  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.428   0.000  10.524   0.024 ;
    END
  END code[5]

  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  11.388   0.000  11.484   0.024 ;
    END
  END code[6]

  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  12.348   0.000  12.444   0.024 ;
    END
  END code[7]

  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  13.308   0.000  13.404   0.024 ;
    END
  END code[8]

  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  14.268   0.000  14.364   0.024 ;
    END
  END code[9]

  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  15.228   0.000  15.324   0.024 ;
    END
  END alarm

  # --------------------------------------------------------------------------
  # Supply pins
  # --------------------------------------------------------------------------
  # VDDA and VSSA run the full width, so M6 straps at either side or vias
  # from any M7 strap across the macro can reach them.

  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT   0.000  13.888  20.000  14.176 ;
    END
  END VDDA

  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT   0.000   5.824  20.000   6.112 ;
    END
  END VSSA

  # --------------------------------------------------------------------------
  # Obstructions
  # --------------------------------------------------------------------------
  # M1 to M6 are blocked apart from the pins and their via windows on M3 to
  # M5. M7 and above stay free for routing across the sensor.

  OBS
    LAYER M1 ;
      RECT   0.000   0.000  20.000  20.000 ;
    LAYER M2 ;
      RECT   0.000   0.000  20.000  20.000 ;
    LAYER M3 ;
      RECT   0.000   0.120  20.000  20.000 ;
      RECT   0.000   0.000   4.572   0.120 ;
      RECT   4.860   0.000   5.532   0.120 ;
      RECT   5.820   0.000   6.492   0.120 ;
      RECT   6.780   0.000   7.452   0.120 ;
      RECT   7.740   0.000   8.412   0.120 ;
      RECT   8.700   0.000   9.372   0.120 ;
      RECT   9.660   0.000  10.332   0.120 ;
      RECT  10.620   0.000  11.292   0.120 ;
      RECT  11.580   0.000  12.252   0.120 ;
      RECT  12.540   0.000  13.212   0.120 ;
      RECT  13.500   0.000  14.172   0.120 ;
      RECT  14.460   0.000  15.132   0.120 ;
      RECT  15.420   0.000  20.000   0.120 ;
    LAYER M4 ;
      RECT   0.000   0.120  20.000  20.000 ;
      RECT   0.000   0.000   4.572   0.120 ;
      RECT   4.860   0.000   5.532   0.120 ;
      RECT   5.820   0.000   6.492   0.120 ;
      RECT   6.780   0.000   7.452   0.120 ;
      RECT   7.740   0.000   8.412   0.120 ;
      RECT   8.700   0.000   9.372   0.120 ;
      RECT   9.660   0.000  10.332   0.120 ;
      RECT  10.620   0.000  11.292   0.120 ;
      RECT  11.580   0.000  12.252   0.120 ;
      RECT  12.540   0.000  13.212   0.120 ;
      RECT  13.500   0.000  14.172   0.120 ;
      RECT  14.460   0.000  15.132   0.120 ;
      RECT  15.420   0.000  20.000   0.120 ;
    LAYER M5 ;
      RECT   0.000   0.120  20.000  20.000 ;
      RECT   0.000   0.000   4.572   0.120 ;
      RECT   4.860   0.000   5.532   0.120 ;
      RECT   5.820   0.000   6.492   0.120 ;
      RECT   6.780   0.000   7.452   0.120 ;
      RECT   7.740   0.000   8.412   0.120 ;
      RECT   8.700   0.000   9.372   0.120 ;
      RECT   9.660   0.000  10.332   0.120 ;
      RECT  10.620   0.000  11.292   0.120 ;
      RECT  11.580   0.000  12.252   0.120 ;
      RECT  12.540   0.000  13.212   0.120 ;
      RECT  13.500   0.000  14.172   0.120 ;
      RECT  14.460   0.000  15.132   0.120 ;
      RECT  15.420   0.000  20.000   0.120 ;
    LAYER M6 ;
      RECT   0.000   0.000  20.000   5.824 ;
      RECT   0.000   6.112  20.000  13.888 ;
      RECT   0.000  14.176  20.000  20.000 ;
  END

END supply_sensor

END LIBRARY
