VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - u_logic/inv0 INVx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - u_logic/inv1 INVx1_ASAP7_75t_R + PLACED ( 702 540 ) N ;
    - u_logic/inv2 INVx1_ASAP7_75t_R + PLACED ( 864 540 ) N ;
    - u_logic/inv3 INVx1_ASAP7_75t_R + PLACED ( 1026 540 ) N ;
    - u_logic/inv4 INVx1_ASAP7_75t_R + PLACED ( 1188 540 ) N ;
    - u_logic/inv5 INVx1_ASAP7_75t_R + PLACED ( 1350 540 ) N ;
    - u_logic/inv6 INVx1_ASAP7_75t_R + PLACED ( 1512 540 ) N ;
    - u_logic/inv7 INVx1_ASAP7_75t_R + PLACED ( 1674 540 ) N ;
    - u_logic/inv8 INVx1_ASAP7_75t_R + PLACED ( 1836 540 ) N ;
    - u_logic/inv9 INVx1_ASAP7_75t_R + PLACED ( 1998 540 ) N ;
    - u_logic/inv10 INVx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - u_logic/inv11 INVx1_ASAP7_75t_R + PLACED ( 2322 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 810 810 ) FS ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
    - u_logic/delay HB1xp67_ASAP7_75t_R + PLACED ( 1350 810 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
