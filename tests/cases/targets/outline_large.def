# Outline excerpt: a core of 1.6:1 (270 um wide, 168.75 um tall) whose die, 274.32 x 173.07 um, is
# 47,477 um2, over the 44,200 um2 of the sign-off limit; no cell in it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eis_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 274320 173070 ) ;
ROW ROW_0_1 asap7sc7p5t 2160 2160 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_624_1 asap7sc7p5t 2160 170640 FS DO 5000 BY 1 STEP 54 0 ;
END DESIGN
