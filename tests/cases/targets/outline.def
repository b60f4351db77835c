# Outline excerpt: a core 239.976 um wide and 162 um tall (1.48:1), and no cell in it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eis_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 244296 166320 ) ;
ROW ROW_0_1 asap7sc7p5t 2160 2160 N DO 4444 BY 1 STEP 54 0 ;
ROW ROW_599_1 asap7sc7p5t 2160 163890 FS DO 4444 BY 1 STEP 54 0 ;
END DESIGN
