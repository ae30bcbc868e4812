# ===========================================================================
# final.def : final layout with the group as placed
# ===========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bft ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 540 1350 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 1620 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - clkbuf_0_clk_core BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 540 1620 ) N ;
    - spare_0_flop SDFHx1_ASAP7_75t_L + FIXED ( 1080 1350 ) FS ;
    - spare_0_inv_0 INVx1_ASAP7_75t_L + FIXED ( 2754 1350 ) FS ;
    - spare_0_nand2_0 NAND2x1_ASAP7_75t_L
      + FIXED ( 2430 1350 ) FS ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 2916 1350 ) FS ;
    - u_ctrl/state_q\[0\]$_DFF_P_ SDFHx2_ASAP7_75t_L + PLACED ( 1134 1620 ) N ;
    - u_ctrl/_12_ NAND2x2_ASAP7_75t_L + PLACED ( 3294 1620 ) N ;
    - hold123 HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 3780 1620 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3132 1350 ) FS ;
END COMPONENTS
NETS 1 ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_flop D ) ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B ) ( spare_0_inv_0 A ) ;
END NETS
END DESIGN
