VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - clkbuf_0_clk BUFx4f_ASAP7_75t_R + SOURCE DIST + PLACED ( 3240 270 ) FS ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 5400 1890 ) FS ;
    - u_tags.line\[3\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 540 0 ) N ;
    - u_tags.line\[4\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 5940 540 ) N ;
    - u_count.bit$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 6480 2160 ) N ;
    - _101_ NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 2160 810 ) FS ;
    - _102_ INVx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 7560 1620 ) N ;
    - _103_ AND2x2_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 2430 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 0 ) N ;
    - FILLER_3_2 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 108 810 ) FS ;
    - spare_c00_a_inverter_1 INVx2_ASAP7_75t_L + SOURCE USER + FIXED ( 1080 1080 ) N ;
    - spare_c00_a_nand2_1 NAND2x1_ASAP7_75t_L + SOURCE USER + FIXED ( 1350 1080 ) N ;
    - spare_c00_a_nor2_1 NOR2x1_ASAP7_75t_L + SOURCE USER + FIXED ( 1620 1080 ) N ;
    - spare_c00_a_tie TIELOx1_ASAP7_75t_R + SOURCE USER + FIXED ( 1944 1080 ) N ;
    - spare_c00_a_nor3_1 NOR3x1_ASAP7_75t_L + SOURCE USER + FIXED ( 2106 1080 ) N ;
    - spare_c00_a_and3_1 AND3x1_ASAP7_75t_L + SOURCE USER + FIXED ( 2700 1080 ) N ;
    - spare_c00_a_flop SDFHx1_ASAP7_75t_R + SOURCE USER + FIXED ( 3024 1080 ) N ;
    - spare_c00_b_or2_1 OR2x2_ASAP7_75t_L + SOURCE USER + FIXED ( 1080 1350 ) FS ;
    - spare_c00_b_or4_1 OR4x1_ASAP7_75t_L + SOURCE USER + FIXED ( 1404 1350 ) FS ;
    - spare_c00_b_or5_1 OR5x1_ASAP7_75t_L + SOURCE USER + FIXED ( 1782 1350 ) FS ;
    - spare_c00_b_tie TIELOx1_ASAP7_75t_R + SOURCE USER + FIXED ( 2214 1350 ) FS ;
    - spare_c00_b_majority_1 MAJx2_ASAP7_75t_L + SOURCE USER + FIXED ( 2376 1350 ) FS ;
    - spare_c00_b_ao22_1 AO22x1_ASAP7_75t_L + SOURCE USER + FIXED ( 2862 1350 ) FS ;
    - spare_c00_b_buffer_1 BUFx6f_ASAP7_75t_L + SOURCE USER + FIXED ( 3348 1350 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 540 ) E ;
    - scan_enable + NET scan_enable + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 972 ) E ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1404 ) E ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1836 ) E ;
    - scan_out + NET count_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2268 ) E ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 8640 * ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 8640 * ) ;
END SPECIALNETS
NETS 14 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) ( u_gate.u_icg CLK ) + USE CLOCK
      + ROUTED M2 ( 1089 1215 ) ( 2349 * )
      NEW M1 ( 1089 1215 ) VIA12 ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_tags.line\[3\]$_SDFF_PP0_ CLK ) ( u_tags.line\[4\]$_SDFF_PP0_ CLK ) + USE CLOCK
      + ROUTED M2 ( 1089 1215 ) ( 2349 * )
      NEW M1 ( 1089 1215 ) VIA12 ;
    - u_gate.gclk ( u_gate.u_icg GCLK ) ( u_count.bit$_SDFF_PP0_ CLK ) + USE CLOCK
      + ROUTED M2 ( 1089 1215 ) ( 2349 * )
      NEW M1 ( 1089 1215 ) VIA12 ;
    - scan_enable ( PIN scan_enable ) ( u_gate.u_icg SE ) ( u_tags.line\[3\]$_SDFF_PP0_ SE )
      ( u_tags.line\[4\]$_SDFF_PP0_ SE ) ( u_count.bit$_SDFF_PP0_ SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_tags.line\[3\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - u_tags.q\[3\] ( u_tags.line\[3\]$_SDFF_PP0_ QN ) ( u_tags.line\[4\]$_SDFF_PP0_ SI ) ( _101_ A ) + USE SIGNAL ;
    - u_tags.q\[4\] ( u_tags.line\[4\]$_SDFF_PP0_ QN ) ( u_count.bit$_SDFF_PP0_ SI ) ( _101_ B )
      ( _103_ A ) + USE SIGNAL ;
    - count_q ( u_count.bit$_SDFF_PP0_ QN ) ( _102_ A ) ( PIN scan_out ) + USE SIGNAL ;
    - _001_ ( _101_ Y ) ( u_tags.line\[3\]$_SDFF_PP0_ D ) ( _103_ B ) + USE SIGNAL
      + ROUTED M2 ( 1089 1215 ) ( 2349 * )
      NEW M1 ( 1089 1215 ) VIA12 ;
    - _002_ ( _102_ Y ) ( u_count.bit$_SDFF_PP0_ D ) + USE SIGNAL
      + ROUTED M2 ( 1089 1215 ) ( 2349 * )
      NEW M1 ( 1089 1215 ) VIA12 ;
    - _003_ ( _103_ Y ) ( u_tags.line\[4\]$_SDFF_PP0_ D ) + USE SIGNAL
      + ROUTED M2 ( 1089 1215 ) ( 2349 * )
      NEW M1 ( 1089 1215 ) VIA12 ;
    - enable ( PIN enable ) ( u_gate.u_icg ENA ) + USE SIGNAL ;
    - spare_c00_a_tie_net ( spare_c00_a_tie L ) ( spare_c00_a_inverter_1 A ) ( spare_c00_a_nand2_1 A )
      ( spare_c00_a_nand2_1 B ) ( spare_c00_a_nor2_1 A ) ( spare_c00_a_nor2_1 B ) ( spare_c00_a_nor3_1 A )
      ( spare_c00_a_nor3_1 B ) ( spare_c00_a_nor3_1 C ) ( spare_c00_a_and3_1 A ) ( spare_c00_a_and3_1 B )
      ( spare_c00_a_and3_1 C ) ( spare_c00_a_flop CLK ) ( spare_c00_a_flop D ) ( spare_c00_a_flop SE )
      ( spare_c00_a_flop SI ) + USE SIGNAL ;
    - spare_c00_b_tie_net ( spare_c00_b_tie L ) ( spare_c00_b_or2_1 A ) ( spare_c00_b_or2_1 B )
      ( spare_c00_b_or4_1 A ) ( spare_c00_b_or4_1 B ) ( spare_c00_b_or4_1 C ) ( spare_c00_b_or4_1 D )
      ( spare_c00_b_or5_1 A ) ( spare_c00_b_or5_1 B ) ( spare_c00_b_or5_1 C ) ( spare_c00_b_or5_1 D )
      ( spare_c00_b_or5_1 E ) ( spare_c00_b_majority_1 A ) ( spare_c00_b_majority_1 B ) ( spare_c00_b_majority_1 C )
      ( spare_c00_b_ao22_1 A1 ) ( spare_c00_b_ao22_1 A2 ) ( spare_c00_b_ao22_1 B1 ) ( spare_c00_b_ao22_1 B2 )
      ( spare_c00_b_buffer_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
