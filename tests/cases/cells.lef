VERSION 5.8 ;
MACRO fakeram7_128x64
  CLASS BLOCK ;
  SIZE 16.720 BY 21.600 ;
END fakeram7_128x64
MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 8.360 BY 33.600 ;
END fakeregfile_128x64
MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 16.720 BY 84.000 ;
END fakeram_256x128
MACRO DFFHQNx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.080 BY 0.270 ;
END DFFHQNx1_ASAP7_75t_L
MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.162 BY 0.270 ;
END INVx1_ASAP7_75t_L
MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.162 BY 0.270 ;
END INVx1_ASAP7_75t_SL
MACRO DFFHQNx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 1.080 BY 0.270 ;
END DFFHQNx1_ASAP7_75t_SL
END LIBRARY
