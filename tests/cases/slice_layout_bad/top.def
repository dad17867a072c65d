# Hand-written bad top layout for scripts/check_slice_layout.py: a 14 um channel in the west column, overlapping slices in the east
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acl_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70000 90000 ) ;
COMPONENTS 5 ;
    - g_slice\[0\].u_slice acl_slice + FIXED ( 0 0 ) N ;
    - g_slice\[1\].u_slice acl_slice + FIXED ( 50000 0 ) FN ;
    - g_slice\[2\].u_slice acl_slice + FIXED ( 0 32000 ) N ;
    - g_slice\[3\].u_slice acl_slice + FIXED ( 50000 18000 ) FN ;
    - g_slice\[4\].u_slice acl_slice + FIXED ( 0 66000 ) N ;
END COMPONENTS
END DESIGN
