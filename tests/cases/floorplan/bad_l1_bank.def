VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 49680 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 1852 BY 184 STEP 54 270 ;
COMPONENTS 7 ;
    - sram_west fakeram_256x64 + FIXED ( 0 7020 ) N ;
    - sram_east fakeram_256x64 + FIXED ( 83288 7020 ) FN ;
    - u_near BUFx2_ASAP7_75t_R + PLACED ( 17280 20250 ) N ;
    - u_first SDFHx1_ASAP7_75t_R + PLACED ( 40014 1080 ) N ;
    - u_second SDFHx1_ASAP7_75t_R + PLACED ( 45036 1080 ) N ;
    - u_plain DFFHQNx1_ASAP7_75t_R + PLACED ( 50004 1080 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 30024 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 72 )
        + PLACED ( 50004 0 ) N ;
    - dsp_valid + NET dsp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -36 ) ( 72 36 )
        + PLACED ( 0 24840 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -36 0 ) ( 36 72 )
        + PLACED ( 60000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 72 )
        + PLACED ( 55000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 72 )
        + PLACED ( 56000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 72 )
        + PLACED ( 57000 0 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 81288 5940 ) ( 100008 49680 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 100008 270 )
      NEW M6 1000 + SHAPE STRIPE ( 50004 0 ) ( 50004 49680 ) ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( u_first CLK ) ( u_second CLK ) ( u_plain CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_first SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SI ) + USE SIGNAL ;
    - chain_0 ( u_first QN ) ( u_second SI ) ( u_near A ) + USE SIGNAL ;
    - scan_out[0] ( u_second QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - dsp_valid ( PIN dsp_valid ) ( u_plain D ) + USE SIGNAL ;
END NETS
END DESIGN
