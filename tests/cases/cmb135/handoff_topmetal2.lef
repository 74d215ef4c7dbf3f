# ============================================================================
# handoff_topmetal2.lef : abstract with its supply on TopMetal2
# ============================================================================
# expect: lef topmetal2

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO maritime_cmb12
  CLASS BLOCK ;
  FOREIGN maritime_cmb12 0 0 ;
  SIZE 2508.96 BY 1580.04 ;
  PIN clk_main
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 1065.98 0 1066.18 0.72 ;
    END
  END clk_main
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 0 40.00 2508.96 50.00 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 0 130.00 2508.96 140.00 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 2508.96 1580.04 ;
    LAYER TopMetal1 ;
      RECT 0 0 2508.96 1580.04 ;
  END
END maritime_cmb12

END LIBRARY
