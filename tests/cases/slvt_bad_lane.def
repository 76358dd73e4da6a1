VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpm_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 17 ;
    - u_fast0 NAND2xp33_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_fast1 INVx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_fast2 AO21x1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - u_fast3 SDFHx1_ASAP7_75t_SL
      + PLACED ( 4320 1080 ) N ;
    - u_plain0 NAND2xp33_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - u_plain1 INVx2_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - u_plain2 SDFHx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - u_low0 BUFx4_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - u_low1 OA21x2_ASAP7_75t_L + PLACED ( 2160 1620 ) N ;
    - u_low2 TIELOx1_ASAP7_75t_L + PLACED ( 3240 1620 ) N ;
    - u_literal0 fakeram_256x128 + FIXED ( 8000 2000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 1350 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 5400 1080 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5400 1350 ) FS ;
    - FILLER_2 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 5400 1620 ) N ;
    - FILLER_3 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 6480 1620 ) N ;
END COMPONENTS
END DESIGN
