# Hand-written bad slice layout for scripts/check_slvt.py: 4 of 10 logic cells are SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acl_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 16 ;
    - u_bank.u_macro fakeram_256x128 + FIXED ( 1000 1000 ) N ;
    - cell_0 BUFx2_ASAP7_75t_SL + PLACED ( 10000 1080 ) N ;
    - cell_1 INVx2_ASAP7_75t_SL + PLACED ( 10216 1080 ) N ;
    - cell_2 BUFx4f_ASAP7_75t_SL + PLACED ( 10432 1080 ) N ;
    - cell_3 NAND2xp5_ASAP7_75t_SL + PLACED ( 10648 1080 ) N ;
    - cell_4 BUFx2_ASAP7_75t_R + PLACED ( 10864 1080 ) N ;
    - cell_5 INVx2_ASAP7_75t_R + PLACED ( 11080 1080 ) N ;
    - cell_6 SDFHx1_ASAP7_75t_R + PLACED ( 11296 1080 ) N ;
    - cell_7 SDFHx1_ASAP7_75t_R + PLACED ( 11512 1080 ) N ;
    - cell_8 AO32x1_ASAP7_75t_L + PLACED ( 11728 1080 ) N ;
    - cell_9 XOR2xp5_ASAP7_75t_L + PLACED ( 11944 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9000 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 12160 1080 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 12214 1080 ) N ;
    - DECAP_0 DECAPx10_ASAP7_75t_SL + SOURCE DIST + PLACED ( 12241 1080 ) N ;
    - DECAP_1 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 12781 1080 ) N ;
END COMPONENTS
END DESIGN
