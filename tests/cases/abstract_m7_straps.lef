# ----------------------------------------------------------------------------
# abstract_m7_straps.lef
# Uncut abstract with M7 supply straps under the M7 obstruction
# ----------------------------------------------------------------------------

# Written by hand in the form of the layout tool's abstract, for a grid with
# vertical M7 straps as supply pins that stop short of the north pin wall.
# Uncut, every strap lies under the whole M7 obstruction. Once the
# obstruction is cut around the straps, the check must pass, and the north
# signal pin must stay under the M7 obstruction.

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
  PIN op_mask_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  3.76 142.49 3.792 142.56 ;
    END
  END op_mask_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  4.32 2.16 4.864 138.4 ;
        RECT  15.12 2.16 15.664 138.4 ;
        RECT  209.52 33.12 210.064 138.4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  9.72 2.16 10.264 138.4 ;
        RECT  20.52 2.16 21.064 138.4 ;
        RECT  214.92 33.12 215.464 138.4 ;
    END
  END VSS
  OBS
    LAYER M6 ;
     RECT  0 0 221.238 142.56 ;
    LAYER M7 ;
     RECT  0 0 221.238 142.56 ;
  END
END vrf_lane

END LIBRARY
