VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srh_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 12 ;
    - u1 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u2 NAND2xp5_ASAP7_75t_R + PLACED ( 2080 1080 ) N ;
    - u3 AO21x1_ASAP7_75t_R + PLACED ( 3080 1080 ) N ;
    - u4 AO21x1_ASAP7_75t_R + PLACED ( 4080 1080 ) N ;
    - u5 AND2x2_ASAP7_75t_L + PLACED ( 5080 1080 ) N ;
    - u6 SDFHx1_ASAP7_75t_R + PLACED ( 6080 1080 ) N ;
    - u7 BUFx2_ASAP7_75t_L + PLACED ( 7080 1080 ) N ;
    - u8 HB1xp67_ASAP7_75t_R + PLACED ( 8080 1080 ) N ;
    - tap1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - fill1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2080 1350 ) FS ;
    - decap1 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 3080 1350 ) FS ;
    - u_ram fakeram_256x64 + FIXED ( 8000 8000 ) N ;
END COMPONENTS
END DESIGN
