VERSION 5.8 ;
MACRO BUFx2
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2
MACRO TIELOx1
  PIN L
    DIRECTION OUTPUT ;
  END L
END TIELOx1
MACRO DFF
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END DFF
MACRO RAM
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN rd_out[0]
    DIRECTION OUTPUT ;
  END rd_out[0]
  PIN rd_out[1]
    DIRECTION OUTPUT ;
  END rd_out[1]
END RAM
END LIBRARY
