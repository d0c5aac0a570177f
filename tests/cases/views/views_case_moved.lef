VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pipit_ssm
  FOREIGN pipit_ssm 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 30 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.988 0.084 15.012 ;
    END
  END clk
  PIN hdr_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 4.128 20 4.152 ;
    END
  END hdr_data[0]
  PIN hdr_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  19.93 4.416 20 4.448 ;
    END
  END hdr_data[1]
  PIN hdr_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.988 29.916 15.012 30 ;
    END
  END hdr_ready
  PIN ring_out_vld
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.988 0 6.012 0.084 ;
    END
  END ring_out_vld
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.988 29.916 10.012 30 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  11.984 29.93 12.016 30 ;
    END
  END scan_in[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  7.2 2 8.8 28 ;
        RECT  1.2 2 2.8 28 ;
    END
  END VDD
END pipit_ssm

END LIBRARY
