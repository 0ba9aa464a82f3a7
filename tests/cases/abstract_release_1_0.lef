# ----------------------------------------------------------------------------
# abstract_release_1_0.lef
# Supply pins of release 1.0 under the M7 obstruction
# ----------------------------------------------------------------------------

# Reduced from the abstract of release 1.0 by hand: the first and last M6
# strap of each net, the piece above the keep-out, one signal pin, and the
# obstructions from M5 up. The supply pins lie on M6 under a full M6 and M7
# obstruction, so the top level cannot reach them from M8.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO vrf_lane
  FOREIGN vrf_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 221.238 BY 142.56 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  134.784 0 134.816 0.07 ;
    END
  END core_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  191.4 32.512 213.312 32.8 ;
        RECT  2.16 137.913 219.078 138.201 ;
        RECT  2.16 2.913 219.078 3.201 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  191.4 32.896 213.312 33.184 ;
        RECT  2.16 137.529 219.078 137.817 ;
        RECT  2.16 2.529 219.078 2.817 ;
    END
  END VSS
  OBS
    LAYER M5 ;
     RECT  0 0 189.078 142.560 ;
     RECT  189.078 32.160 221.238 142.560 ;
    LAYER M6 ;
     RECT  0 0 221.238 142.56 ;
    LAYER M7 ;
     RECT  0 0 221.238 142.56 ;
  END
END vrf_lane

END LIBRARY
