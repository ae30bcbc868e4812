# ===========================================================================
# no_spares.def : layout without spare cells
# ===========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bft ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 540 1350 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 1620 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_ctrl/state_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - u_ctrl/_12_ NAND2x1_ASAP7_75t_L + PLACED ( 3240 1620 ) N ;
END COMPONENTS
END DESIGN
