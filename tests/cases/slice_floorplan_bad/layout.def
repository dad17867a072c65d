# Hand-written bad slice layout for scripts/check_slice_floorplan.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acl_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 97740 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - ram_0 fakeram_256x128 + FIXED ( 2160 2160 ) N ;
    - ram_1 fakeram_256x128 + FIXED ( 21000 2160 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 45000 2160 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 45000 97740 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 59965 90000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 20000 ) N ;
    - out_cand[0] + NET out_cand[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 59958 10000 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) ( flop_0 D ) + USE SIGNAL ;
    - out_cand[0] ( PIN out_cand[0] ) ( flop_1 QN ) + USE SIGNAL ;
END NETS
END DESIGN
