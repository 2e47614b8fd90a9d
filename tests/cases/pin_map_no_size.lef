# ============================================================================
# pin_map_no_size.lef
# Block abstract without its SIZE statement, must fail
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

# The pins are those of the hand-off abstract. Without SIZE the die box is
# unknown, so no pin can be given a side.
MACRO roi_preselector
  FOREIGN roi_preselector 0 0 ;
  CLASS BLOCK ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  29.99 0 30.27 2 ;
    END
  END clk_core
  PIN hit_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 97.43 2 97.73 ;
    END
  END hit_data[0]
  PIN up_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2806 937.91 2808 938.21 ;
    END
  END up_valid
  OBS
    LAYER met1 ;
     RECT  0 0 2808 1872 ;
  END
END roi_preselector
END LIBRARY
