# Hand-written top layout for scripts/check_counter_congestion.py: 16 counter macros in four rows of two face-to-face pairs
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acl_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
COMPONENTS 16 ;
    - g_group\[0\].u_counter.g_ram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 100000 100000 ) FN ;
    - g_group\[0\].u_counter.g_ram\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 114360 100000 ) N ;
    - g_group\[0\].u_counter.g_ram\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 123280 100000 ) FN ;
    - g_group\[0\].u_counter.g_ram\[3\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 137640 100000 ) N ;
    - g_group\[1\].u_counter.g_ram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 100000 133600 ) FN ;
    - g_group\[1\].u_counter.g_ram\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 114360 133600 ) N ;
    - g_group\[1\].u_counter.g_ram\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 123280 133600 ) FN ;
    - g_group\[1\].u_counter.g_ram\[3\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 137640 133600 ) N ;
    - g_group\[2\].u_counter.g_ram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 100000 167200 ) FN ;
    - g_group\[2\].u_counter.g_ram\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 114360 167200 ) N ;
    - g_group\[2\].u_counter.g_ram\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 123280 167200 ) FN ;
    - g_group\[2\].u_counter.g_ram\[3\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 137640 167200 ) N ;
    - g_group\[3\].u_counter.g_ram\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 100000 200800 ) FN ;
    - g_group\[3\].u_counter.g_ram\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 114360 200800 ) N ;
    - g_group\[3\].u_counter.g_ram\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 123280 200800 ) FN ;
    - g_group\[3\].u_counter.g_ram\[3\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 137640 200800 ) N ;
END COMPONENTS
END DESIGN
