# Hand-written top layout for scripts/check_slvt.py: 1 of 10 logic cells is SLVT, beside two slices
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acl_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 15 ;
    - g_slice\[0\].u_slice acl_slice + FIXED ( 0 5000 ) N ;
    - g_slice\[1\].u_slice acl_slice + FIXED ( 40000 5000 ) FN ;
    - g_group\[0\].u_counter.g_ram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 25000 5000 ) FN ;
    - cell_0 BUFx12f_ASAP7_75t_SL + PLACED ( 22000 1080 ) N ;
    - cell_1 BUFx2_ASAP7_75t_R + PLACED ( 22216 1080 ) N ;
    - cell_2 INVx2_ASAP7_75t_R + PLACED ( 22432 1080 ) N ;
    - cell_3 SDFHx1_ASAP7_75t_R + PLACED ( 22648 1080 ) N ;
    - cell_4 SDFHx1_ASAP7_75t_R + PLACED ( 22864 1080 ) N ;
    - cell_5 AO32x1_ASAP7_75t_L + PLACED ( 23080 1080 ) N ;
    - cell_6 AND2x2_ASAP7_75t_L + PLACED ( 23296 1080 ) N ;
    - cell_7 OR2x2_ASAP7_75t_L + PLACED ( 23512 1080 ) N ;
    - cell_8 TIEHIx1_ASAP7_75t_L + PLACED ( 23728 1080 ) N ;
    - cell_9 NOR2xp33_ASAP7_75t_R + PLACED ( 23944 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 24160 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 21000 1080 ) N ;
END COMPONENTS
END DESIGN
