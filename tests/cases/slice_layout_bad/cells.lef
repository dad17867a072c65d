# Hand-written cell, macro and slice outlines for scripts/check_slice_layout.py
VERSION 5.8 ;
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 2.000 BY 0.270 ;
END BUFx2_ASAP7_75t_R
MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 5.000 BY 1.080 ;
END fakeram_256x128
MACRO acl_slice
  CLASS BLOCK ;
  SIZE 20.000 BY 20.000 ;
END acl_slice
END LIBRARY
