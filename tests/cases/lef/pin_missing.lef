VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO link_tile
  FOREIGN link_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 5.4 BY 8.1 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.7 8.016 2.724 8.1 ;
    END
  END clk
  PIN phy_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.16 0.084 2.184 ;
    END
  END phy_rx_data[0]
  PIN phy_rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.64 0.084 2.664 ;
    END
  END phy_rx_data[1]
  PIN xb_tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  5.316 4.56 5.4 4.584 ;
    END
  END xb_tx_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 7.023 5.4 7.311 ;
        RECT  0 1.623 5.4 1.911 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0 6.639 5.4 6.927 ;
        RECT  0 1.239 5.4 1.527 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 5.4 8.1 ;
    LAYER M2 ;
     RECT  0 0 5.4 8.1 ;
  END
END link_tile

END LIBRARY
