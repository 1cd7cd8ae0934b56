VERSION 5.7 ;
MACRO fakeregfile_32x46
  CLASS BLOCK ;
  SIZE 6.080 BY 16.800 ;
END fakeregfile_32x46
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.350 BY 0.270 ;
END SDFHx1_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.270 ;
END INVx1_ASAP7_75t_R
END LIBRARY
