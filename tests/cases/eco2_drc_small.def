# ----------------------------------------------------------------------------
# eco2_drc_small.def : a small fixed layout of six DRC windows
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco2_drc_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
ROW ROW_0 asap7sc7p5t 432 540 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 432 810 FS DO 500 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_logic_0 INVx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - u_logic_1 NAND2x1_ASAP7_75t_R + PLACED ( 13500 540 ) N ;
    - spare_000_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 24840 810 ) FS ;
END COMPONENTS
NETS 3 ;
    - eco2_a ( u_logic_0 Y ) ( u_logic_1 A ) + USE SIGNAL
      + ROUTED M2 ( 2300 5040 ) ( 14200 * )
      NEW M2 ( 2300 5040 ) VIA12
      NEW M2 ( 14200 5040 ) VIA12 ;
    - eco2_b ( u_logic_1 Y ) ( spare_000_nand2_0 A ) + USE SIGNAL
      + ROUTED M3 ( 14000 5040 ) ( * 15000 )
      NEW M2 ( 14000 15000 ) ( 24900 * )
      NEW M2 ( 14000 15000 ) VIA23 ;
    - n_held ( u_logic_0 A ) + USE SIGNAL
      + ROUTED M2 ( 2000 16000 ) ( 6000 * ) ;
END NETS
END DESIGN
