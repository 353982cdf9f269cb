# ----------------------------------------------------------------------------
# cells_small.def : register, logic, scan enable buffer and tap
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 756 ) ;
ROW ROW_0 asap7sc7p5t 108 108 FS DO 36 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 108 378 N DO 36 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 108 108 ) FS ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 162 108 ) FS ;
    - u_core.state$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 216 108 ) FS ;
    - _10_ INVx1_ASAP7_75t_R + PLACED ( 216 378 ) N ;
    - rebuffer4 BUFx2_ASAP7_75t_R + PLACED ( 432 378 ) N ;
    - load_slew5 BUFx2_ASAP7_75t_R + PLACED ( 648 378 ) N ;
    - _11_ INVx1_ASAP7_75t_R + PLACED ( 864 378 ) N ;
    - mystery_7 BUFx2_ASAP7_75t_R + PLACED ( 1080 378 ) N ;
END COMPONENTS
END DESIGN
