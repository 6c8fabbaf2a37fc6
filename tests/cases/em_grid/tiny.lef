VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tiny_macro
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 15 BY 22 ;
  PIN VDD!
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal4 ;
        RECT 4 0 6.81 22 ;
    END
  END VDD!
  PIN VSS!
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal4 ;
        RECT 10 0 12.81 22 ;
    END
  END VSS!
END tiny_macro

MACRO tiny_cell
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 2 BY 3.78 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal1 ;
        RECT 0 3.56 2 4 ;
        RECT 0.5 2.5 0.76 4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal1 ;
        RECT 0 -0.22 2 0.22 ;
    END
  END VSS
END tiny_cell

END LIBRARY
