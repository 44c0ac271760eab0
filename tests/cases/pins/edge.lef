VERSION 5.8 ;
MACRO block
  SIZE 10 BY 5 ;
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT  0 2.0 0.084 2.024 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT  4.0 4.916 4.024 5 ;
    END
  END b
  OBS
    LAYER M1 ;
      RECT  0 0 10 5 ;
  END
END block
END LIBRARY
