# Hand-written bad top layout for scripts/check_top_floorplan.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acl_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 70000 ) ;
COMPONENTS 6 ;
    - g_slice\[0\].u_slice acl_slice + FIXED ( 0 10000 ) N ;
    - g_slice\[1\].u_slice acl_slice + FIXED ( 40000 10000 ) N ;
    - g_slice\[2\].u_slice acl_slice + FIXED ( 0 45000 ) N ;
    - g_slice\[3\].u_slice acl_slice + FIXED ( 40000 40000 ) FN ;
    - counter_0 fakeregfile_128x64 + FIXED ( 21000 10000 ) N ;
    - counter_1 fakeregfile_128x64 + FIXED ( 30000 10000 ) FN ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -16 ) ( 16 16 )
        + FIXED ( 30000 70000 ) N ;
    - key_data[0] + NET key_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 20000 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -40 -40 ) ( 40 40 )
        + FIXED ( 30000 70000 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 30000 0 ) N ;
END PINS
END DESIGN
