# ----------------------------------------------------------------------------
# layout_bad_lane.def : a lane with too many SLVT cells
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1296 756 ) ;
ROW ROW_0 asap7sc7p5t 108 108 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 108 378 N DO 20 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 108 108 ) FS ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 216 108 ) FS ;
    - fast_1 INVx1_ASAP7_75t_SL + PLACED ( 432 108 ) FS ;
    - fast_2 INVx1_ASAP7_75t_SL
      + PLACED ( 216 378 ) N ;
    - plain_0 INVx1_ASAP7_75t_R + PLACED ( 432 378 ) N ;
END COMPONENTS
END DESIGN
