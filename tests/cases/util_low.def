VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_low ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_logic/inv0 INVx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - u_logic/inv1 INVx1_ASAP7_75t_R + PLACED ( 702 540 ) N ;
    - u_logic/inv2 INVx1_ASAP7_75t_R + PLACED ( 864 540 ) N ;
    - u_logic/inv3 INVx1_ASAP7_75t_R + PLACED ( 1026 540 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1188 540 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 1242 540 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 1296 540 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + PLACED ( 1350 540 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
