# Bad result: the touched net n2 has wire on M4, above the fix layers M1 to M3.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_1 asap7sc7p5t 1000 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_a INVx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_b INVx1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - spare_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) N ;
END PINS
FILLS 2 ;
    - LAYER M2 RECT ( 12000 3000 ) ( 14000 3100 ) ;
    - LAYER M5 RECT ( 12000 6000 ) ( 12100 8000 ) ;
END FILLS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1000 1080 ) ( 19000 1080 ) ;
END SPECIALNETS
NETS 3 ;
    - in ( PIN in ) ( u_a A ) + USE SIGNAL
      + ROUTED M4 ( 0 5000 ) ( 2061 * )
      NEW M3 ( 2061 1215 ) ( * 5000 )
      NEW M3 ( 2061 5000 ) VIA34
      NEW M2 ( 2061 1215 ) VIA23
      NEW M1 ( 2061 1215 ) VIA12 ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 2115 1377 ) ( 6061 * )
      NEW M1 ( 2115 1377 ) VIA12
      NEW M1 ( 6061 1377 ) VIA12 ;
    - n2 ( u_b Y ) ( spare_buf_0 A ) + USE SIGNAL
      + ROUTED M3 ( 6115 1377 ) ( * 1593 )
      NEW M3 ( 9061 1377 ) ( * 1593 )
      NEW M4 ( 6115 1593 ) ( 9061 * )
      NEW M2 ( 6115 1593 ) VIA23
      NEW M2 ( 9061 1593 ) VIA23
      NEW M2 ( 6115 1377 ) VIA23
      NEW M2 ( 9061 1377 ) VIA23
      NEW M1 ( 6115 1377 ) VIA12
      NEW M1 ( 9061 1377 ) VIA12 ;
END NETS
END DESIGN
