VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_skew ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 12000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 180 BY 1 STEP 54 0 ;
TRACKS X 116 DO 149 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 149 STEP 80 LAYER Pad ;
TRACKS X 116 DO 149 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 149 STEP 80 LAYER M9 ;
TRACKS X 116 DO 149 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 149 STEP 80 LAYER M8 ;
TRACKS X 16 DO 188 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 188 STEP 64 LAYER M7 ;
TRACKS X 60 DO 249 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 188 STEP 64 LAYER M6 ;
TRACKS X 12 DO 250 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 250 STEP 48 LAYER M5 ;
TRACKS X 45 DO 332 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 250 STEP 48 LAYER M4 ;
TRACKS X 9 DO 333 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 333 STEP 36 LAYER M3 ;
TRACKS X 9 DO 333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 333 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 45 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 45 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 44 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 44 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 44 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 44 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 44 STEP 270 LAYER M2 ;
TRACKS X 9 DO 333 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 333 STEP 36 LAYER M1 ;
COMPONENTS 14 ;
    - delay1 BUFx2_ASAP7_75t_R + PLACED ( 5346 6210 ) FS ;
    - delay2 BUFx2_ASAP7_75t_R + PLACED ( 5616 5940 ) N ;
    - delay3 BUFx2_ASAP7_75t_R + PLACED ( 5400 6480 ) N ;
    - delay4 BUFx2_ASAP7_75t_R + PLACED ( 5616 6210 ) FS ;
    - delay5 BUFx2_ASAP7_75t_R + PLACED ( 5670 6480 ) N ;
    - delay6 BUFx2_ASAP7_75t_R + PLACED ( 5886 6210 ) FS ;
    - in0 DFFHQNx1_ASAP7_75t_R + PLACED ( 5616 5400 ) N ;
    - in1 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 5130 ) FS ;
    - in2 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 5670 ) FS ;
    - in3 DFFHQNx1_ASAP7_75t_R + PLACED ( 5940 6480 ) N ;
    - out0 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 4860 ) N ;
    - out1 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 5130 ) FS ;
    - out2 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 5670 ) FS ;
    - out3 DFFHQNx1_ASAP7_75t_R + PLACED ( 6642 6210 ) FS ;
END COMPONENTS
PINS 9 ;
    - a[0] + NET a[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5580 42 ) N ;
    - a[1] + NET a[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6060 42 ) N ;
    - a[2] + NET a[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5868 42 ) N ;
    - a[3] + NET a[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6252 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5772 42 ) N ;
    - y[0] + NET y[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6156 42 ) N ;
    - y[1] + NET y[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5676 42 ) N ;
    - y[2] + NET y[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6348 42 ) N ;
    - y[3] + NET y[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5964 42 ) N ;
END PINS
NETS 19 ;
    - a[0] ( PIN a[0] ) ( in0 D ) + USE SIGNAL ;
    - a[1] ( PIN a[1] ) ( in1 D ) + USE SIGNAL ;
    - a[2] ( PIN a[2] ) ( in2 D ) + USE SIGNAL ;
    - a[3] ( PIN a[3] ) ( in3 D ) + USE SIGNAL ;
    - c1 ( delay2 A ) ( delay1 Y ) + USE SIGNAL ;
    - c2 ( delay3 A ) ( delay2 Y ) + USE SIGNAL ;
    - c3 ( delay4 A ) ( delay3 Y ) + USE SIGNAL ;
    - c4 ( delay5 A ) ( delay4 Y ) + USE SIGNAL ;
    - c5 ( delay6 A ) ( delay5 Y ) + USE SIGNAL ;
    - c6 ( in3 CLK ) ( delay6 Y ) + USE SIGNAL ;
    - clk ( PIN clk ) ( out3 CLK ) ( out2 CLK ) ( out1 CLK ) ( out0 CLK ) ( in2 CLK ) ( in1 CLK )
      ( in0 CLK ) ( delay1 A ) + USE SIGNAL ;
    - q[0] ( out0 D ) ( in0 QN ) + USE SIGNAL ;
    - q[1] ( out1 D ) ( in1 QN ) + USE SIGNAL ;
    - q[2] ( out2 D ) ( in2 QN ) + USE SIGNAL ;
    - q[3] ( out3 D ) ( in3 QN ) + USE SIGNAL ;
    - y[0] ( PIN y[0] ) ( out0 QN ) + USE SIGNAL ;
    - y[1] ( PIN y[1] ) ( out1 QN ) + USE SIGNAL ;
    - y[2] ( PIN y[2] ) ( out2 QN ) + USE SIGNAL ;
    - y[3] ( PIN y[3] ) ( out3 QN ) + USE SIGNAL ;
END NETS
END DESIGN
