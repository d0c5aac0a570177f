# Written by macro_cases.py beside this file
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pipit_ssm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 209898 291600 ) ;
COMPONENTS 5 ;
    - u_hdr.u_tpl0.u_macro fakeram_256x128 + FIXED ( 85266 93360 ) N ;
    - u_hdr.u_tpl1.u_macro fakeram_256x128 + FIXED ( 102040 93360 ) FN ;
    - u_sched.u_cal0.u_macro fakeregfile_128x64 + FIXED ( 173330 255840 ) FN ;
    - u_os.skid_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 200000 4320 ) N ;
    - port_buffer_hdr_ready BUFx4_ASAP7_75t_L + PLACED ( 205000 143640 ) FS ;
END COMPONENTS
END DESIGN
