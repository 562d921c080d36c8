VERSION 5.8 ;
MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.27 BY 0.27 ;
END BUFx2_ASAP7_75t_L
MACRO BUFx4_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.378 BY 0.27 ;
END BUFx4_ASAP7_75t_L
MACRO HB1xp67_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
END HB1xp67_ASAP7_75t_L
END LIBRARY
