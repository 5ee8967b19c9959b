VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 5000 ) ;
COMPONENTS 12 ;
    - u0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 216 0 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 432 0 ) N ;
    - u3 INVx1_ASAP7_75t_R + PLACED ( 648 0 ) N ;
    - u4 INVx1_ASAP7_75t_R + PLACED ( 864 0 ) N ;
    - u5 INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u6 INVx1_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
    - u7 NAND2xp5_ASAP7_75t_L + PLACED ( 1512 0 ) N ;
    - u8 NAND2xp5_ASAP7_75t_L + PLACED ( 1728 0 ) N ;
    - u9 INVx1_ASAP7_75t_SL + PLACED ( 1944 0 ) N ;
    - u10 FILLER_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - u11 FILLER_ASAP7_75t_R + PLACED ( 2376 0 ) N ;
END COMPONENTS
END DESIGN
