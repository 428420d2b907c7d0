VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pwe_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 5 BY 2.16 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1 0.5 1.1 ;
    END
  END core_clk
END pwe_port

END LIBRARY
