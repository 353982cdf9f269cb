# ----------------------------------------------------------------------------
# layout_bad_top.def : a top with a cell no LEF names
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
ROW ROW_0 asap7sc7p5t 108 108 FS DO 70 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 108 378 N DO 70 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 108 648 FS DO 70 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 108 918 N DO 70 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_lane0 small_block + FIXED ( 108 108 ) N ;
    - plain_0 BUFx2_ASAP7_75t_R + PLACED ( 2160 378 ) N ;
    - odd_0 MYSTERY_CELL + PLACED ( 2700 378 ) N ;
END COMPONENTS
END DESIGN
