VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mlsd_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN mlsd_tile 0 0 ;
  SIZE 131.520 BY 65.760 ;
  SYMMETRY X Y ;
  PIN dsp_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 65.748 65.568 65.772 65.760 ;
    END
  END dsp_clk
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 131.520 65.760 ;
  END
END mlsd_tile

END LIBRARY
