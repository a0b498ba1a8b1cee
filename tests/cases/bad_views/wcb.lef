VERSION 5.8 ;
MACRO wcb
  CLASS BLOCK ;
  SIZE 10.0 BY 4.0 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END wcb
END LIBRARY
