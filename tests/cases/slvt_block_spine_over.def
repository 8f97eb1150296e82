VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srh_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 8 ;
    - u_pipe0 srh_pipe + FIXED ( 0 0 ) N ;
    - u_pipe1 srh_pipe + FIXED ( 40000 0 ) N ;
    - u_s1 BUFx4_ASAP7_75t_SL + PLACED ( 25000 1080 ) N ;
    - u_s2 INVx2_ASAP7_75t_SL + PLACED ( 26000 1080 ) N ;
    - u_s3 DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 1080 ) N ;
    - u_s4 HB2xp67_ASAP7_75t_SL + PLACED ( 28000 1080 ) N ;
    - tap1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 25000 1350 ) FS ;
    - fill1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 26000 1350 ) FS ;
END COMPONENTS
END DESIGN
