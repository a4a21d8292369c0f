# Partition abstracts that the top's landing rule must refuse (make test-pdn-landings)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# supply pin shapes 1.08 um from the west edge and 5.0 um from the east edge
MACRO off_centre
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.0 BY 10.0 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.08 1.0 15.0 1.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1.08 3.0 15.0 3.288 ;
    END
  END VSS
END off_centre

# supply pins on M4 only
MACRO no_m6
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.0 BY 10.0 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 1.08 1.0 18.92 1.096 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 1.08 3.0 18.92 3.096 ;
    END
  END VSS
END no_m6

END LIBRARY
