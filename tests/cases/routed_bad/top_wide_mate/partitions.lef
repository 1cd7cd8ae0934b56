VERSION 5.8 ;
MACRO ild_lane_bank
  CLASS BLOCK ;
  SIZE 96.660 BY 96.660 ;
END ild_lane_bank
MACRO ild_queue
  CLASS BLOCK ;
  SIZE 324.650 BY 19.980 ;
END ild_queue
END LIBRARY
