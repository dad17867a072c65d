# Hand-written slice placement for scripts/check_slice_layout.py: 15 buffers and a macro, 62.5% of the rows
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acl_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 400 BY 1 STEP 50 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 400 BY 1 STEP 50 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 400 BY 1 STEP 50 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 400 BY 1 STEP 50 0 ;
COMPONENTS 16 ;
    - u_bank.u_macro fakeram_256x128 + FIXED ( 0 0 ) N ;
    - cell_0 BUFx2_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - cell_1 BUFx2_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - cell_2 BUFx2_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
    - cell_3 BUFx2_ASAP7_75t_R + PLACED ( 11000 0 ) N ;
    - cell_4 BUFx2_ASAP7_75t_R + PLACED ( 13000 0 ) N ;
    - cell_5 BUFx2_ASAP7_75t_R + PLACED ( 15000 0 ) N ;
    - cell_6 BUFx2_ASAP7_75t_R + PLACED ( 17000 0 ) N ;
    - cell_7 BUFx2_ASAP7_75t_R + PLACED ( 5000 270 ) N ;
    - cell_8 BUFx2_ASAP7_75t_R + PLACED ( 7000 270 ) N ;
    - cell_9 BUFx2_ASAP7_75t_R + PLACED ( 9000 270 ) N ;
    - cell_10 BUFx2_ASAP7_75t_R + PLACED ( 11000 270 ) N ;
    - cell_11 BUFx2_ASAP7_75t_R + PLACED ( 13000 270 ) N ;
    - cell_12 BUFx2_ASAP7_75t_R + PLACED ( 15000 270 ) N ;
    - cell_13 BUFx2_ASAP7_75t_R + PLACED ( 17000 270 ) N ;
    - cell_14 BUFx2_ASAP7_75t_R + PLACED ( 5000 540 ) N ;
END COMPONENTS
END DESIGN
