VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pictures_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5700 2280 ) ;
TRACKS Y 45 DO 8 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 8 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 8 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 8 STEP 270 LAYER M2 ;
TRACKS X 9 DO 158 STEP 36 LAYER M3 ;
GCELLGRID X 0 DO 10 STEP 570 ;
GCELLGRID Y 0 DO 4 STEP 570 ;
BLOCKAGES 1 ;
    - LAYER M2 RECT ( 0 1710 ) ( 1140 2280 ) ;
END BLOCKAGES
END DESIGN
