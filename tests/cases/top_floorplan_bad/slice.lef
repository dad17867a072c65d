# Hand-written slice outline for scripts/check_top_floorplan.py
VERSION 5.8 ;
MACRO acl_slice
  CLASS BLOCK ;
  SIZE 20.000 BY 20.000 ;
END acl_slice
END LIBRARY
