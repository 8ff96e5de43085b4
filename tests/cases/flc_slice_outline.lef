VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO flc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 94.068 BY 175.230 ;
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.004 0.000 2.028 0.600 ;
    END
  END req_valid
  PIN rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 91.956 0.000 91.980 0.600 ;
    END
  END rsp_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 3.000 2.000 3.720 173.230 ;
    END
  END VDD
END flc_slice
END LIBRARY
