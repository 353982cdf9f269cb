# ----------------------------------------------------------------------------
# eco2_small.def : the small lane after a fix with two spare gates
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco2_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 17280 5400 ) ;
ROW ROW_0 asap7sc7p5t 432 540 N DO 304 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 432 810 FS DO 304 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 432 1080 N DO 304 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 432 1350 FS DO 304 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 432 1620 N DO 304 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 432 1890 FS DO 304 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 432 2160 N DO 304 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 432 2430 FS DO 304 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 432 2700 N DO 304 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 432 2970 FS DO 304 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 432 3240 N DO 304 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 432 3510 FS DO 304 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 432 3780 N DO 304 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 432 4050 FS DO 304 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 432 4320 N DO 304 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 432 4590 FS DO 304 BY 1 STEP 54 0 ;
TRACKS Y 45 DO 20 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 20 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 20 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 20 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 20 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 20 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 20 STEP 270 LAYER M2 ;
TRACKS X 9 DO 480 STEP 36 LAYER M2 ;
TRACKS X 9 DO 480 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 150 STEP 36 LAYER M1 ;
COMPONENTS 28 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 432 540 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - r_lane_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - r_lane_1 SDFHx1_ASAP7_75t_R + PLACED ( 15012 4320 ) N ;
    - r_div2_0 SDFHx1_ASAP7_75t_R + PLACED ( 3024 2160 ) N ;
    - u_logic_0 INVx1_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - u_logic_1 NAND2x1_ASAP7_75t_R + PLACED ( 12096 2970 ) FS ;
    - spare_000_tie TIELOx1_ASAP7_75t_R + FIXED ( 4968 2430 ) FS ;
    - spare_000_inv_0 INVx1_ASAP7_75t_R + FIXED ( 5130 2430 ) FS ;
    - spare_000_buf_0 BUFx2_ASAP7_75t_R + FIXED ( 5292 2430 ) FS ;
    - spare_000_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 5562 2430 ) FS ;
    - spare_000_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 5886 2430 ) FS ;
    - spare_000_aoi22_0 AOI22x1_ASAP7_75t_R + FIXED ( 6210 2430 ) FS ;
    - spare_000_oai22_0 OAI22x1_ASAP7_75t_R + FIXED ( 6750 2430 ) FS ;
    - spare_000_xor2_0 XOR2x1_ASAP7_75t_R + FIXED ( 4968 2700 ) N ;
    - spare_000_xnor2_0 XNOR2x1_ASAP7_75t_R + FIXED ( 5616 2700 ) N ;
    - spare_000_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 6264 2700 ) N ;
    - spare_000_flop_1 SDFHx1_ASAP7_75t_R + FIXED ( 7614 2700 ) N ;
    - spare_001_tie TIELOx1_ASAP7_75t_R + FIXED ( 13608 1350 ) FS ;
    - spare_001_inv_0 INVx1_ASAP7_75t_R + FIXED ( 13770 1350 ) FS ;
    - spare_001_buf_0 BUFx2_ASAP7_75t_R + FIXED ( 13932 1350 ) FS ;
    - spare_001_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 14202 1350 ) FS ;
    - spare_001_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 14526 1350 ) FS ;
    - spare_001_aoi22_0 AOI22x1_ASAP7_75t_R + FIXED ( 14850 1350 ) FS ;
    - spare_001_oai22_0 OAI22x1_ASAP7_75t_R + FIXED ( 15390 1350 ) FS ;
    - spare_001_xor2_0 XOR2x1_ASAP7_75t_R + FIXED ( 13608 1620 ) N ;
    - spare_001_xnor2_0 XNOR2x1_ASAP7_75t_R + FIXED ( 14256 1620 ) N ;
    - spare_001_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 14904 1620 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_lane + NET clk_lane + DIRECTION INPUT + USE SIGNAL ;
    - clk_div2 + NET clk_div2 + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - tx_out + NET n_1 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 13 ;
    - clk_lane ( PIN clk_lane ) ( r_lane_0 CLK ) ( r_lane_1 CLK ) ( spare_000_flop_0 CLK ) ;
    - clk_div2 ( PIN clk_div2 ) ( r_div2_0 CLK ) ( spare_000_flop_1 CLK ) ( spare_001_flop_0 CLK ) ;
    - scan_en ( PIN scan_en ) ( r_lane_0 SE ) ( r_lane_1 SE ) ( r_div2_0 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( r_lane_1 SI ) ;
    - chain_0 ( r_lane_1 QN ) ( r_lane_0 SI ) ( u_logic_0 A ) ( spare_000_nand2_0 A ) ;
    - chain_1 ( r_lane_0 QN ) ( r_div2_0 SI ) ( u_logic_1 A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( r_div2_0 QN ) ;
    - n_0 ( u_logic_0 Y ) ( r_lane_0 D ) ( r_lane_1 D ) ( spare_000_nand2_0 B ) ;
    - n_1 ( PIN tx_out ) ( u_logic_1 Y ) ( spare_000_aoi22_0 A2 ) ;
    - eco2_n ( spare_000_nand2_0 Y ) ( u_logic_1 B ) ( spare_000_aoi22_0 A1 ) ;
    - eco2_m ( spare_000_aoi22_0 Y ) ( r_div2_0 D ) ;
    - spare_000_low ( spare_000_tie L ) ( spare_000_inv_0 A ) ( spare_000_buf_0 A )
      ( spare_000_nor2_0 A ) ( spare_000_nor2_0 B ) ( spare_000_aoi22_0 B1 )
      ( spare_000_aoi22_0 B2 ) ( spare_000_oai22_0 A1 ) ( spare_000_oai22_0 A2 ) ( spare_000_oai22_0 B1 ) ( spare_000_oai22_0 B2 )
      ( spare_000_xor2_0 A ) ( spare_000_xor2_0 B ) ( spare_000_xnor2_0 A ) ( spare_000_xnor2_0 B ) ( spare_000_flop_0 D )
      ( spare_000_flop_0 SE ) ( spare_000_flop_0 SI ) ( spare_000_flop_1 D ) ( spare_000_flop_1 SE ) ( spare_000_flop_1 SI ) ;
    - spare_001_low ( spare_001_tie L ) ( spare_001_inv_0 A ) ( spare_001_buf_0 A ) ( spare_001_nand2_0 A ) ( spare_001_nand2_0 B )
      ( spare_001_nor2_0 A ) ( spare_001_nor2_0 B ) ( spare_001_aoi22_0 A1 ) ( spare_001_aoi22_0 A2 ) ( spare_001_aoi22_0 B1 )
      ( spare_001_aoi22_0 B2 ) ( spare_001_oai22_0 A1 ) ( spare_001_oai22_0 A2 ) ( spare_001_oai22_0 B1 ) ( spare_001_oai22_0 B2 )
      ( spare_001_xor2_0 A ) ( spare_001_xor2_0 B ) ( spare_001_xnor2_0 A ) ( spare_001_xnor2_0 B ) ( spare_001_flop_0 D )
      ( spare_001_flop_0 SE ) ( spare_001_flop_0 SI ) ;
END NETS
END DESIGN
