# Halo excerpt: the first row runs to 1 um from the vector table, and window channel 1 has no blockage at its mouth.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eis_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 263196 166320 ) ;
ROW ROW_0_1 asap7sc7p5t 2160 2160 FS DO 2090 BY 1 STEP 54 0 ;
ROW ROW_599_1 asap7sc7p5t 126414 163890 N DO 600 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - u_blkq.u_mem fakeram_256x128 + FIXED ( 2160 80160 ) FN ;
    - u_src_a0.u_mem fakeram_256x64 + FIXED ( 165536 122160 ) FN ;
    - u_src_a1.u_mem fakeram_256x64 + FIXED ( 196566 122160 ) N ;
    - u_src_a2.u_mem fakeram_256x64 + FIXED ( 213286 122160 ) FN ;
    - u_src_a3.u_mem fakeram_256x64 + FIXED ( 244316 122160 ) N ;
    - u_src_b0.u_mem fakeram_256x64 + FIXED ( 165536 79104 ) FN ;
    - u_src_b1.u_mem fakeram_256x64 + FIXED ( 196566 79104 ) N ;
    - u_src_b2.u_mem fakeram_256x64 + FIXED ( 213286 79104 ) FN ;
    - u_src_b3.u_mem fakeram_256x64 + FIXED ( 244316 79104 ) N ;
    - u_vec.u_mem fakeram7_256x32 + FIXED ( 116020 2160 ) FN ;
    - u_win_a0.u_mem fakeram_256x64 + FIXED ( 28880 122160 ) FN ;
    - u_win_a1.u_mem fakeram_256x64 + FIXED ( 59910 122160 ) N ;
    - u_win_a2.u_mem fakeram_256x64 + FIXED ( 76630 122160 ) FN ;
    - u_win_a3.u_mem fakeram_256x64 + FIXED ( 107660 122160 ) N ;
    - u_win_b0.u_mem fakeram_256x64 + FIXED ( 28880 79104 ) FN ;
    - u_win_b1.u_mem fakeram_256x64 + FIXED ( 59910 79104 ) N ;
    - u_win_b2.u_mem fakeram_256x64 + FIXED ( 76630 79104 ) FN ;
    - u_win_b3.u_mem fakeram_256x64 + FIXED ( 107660 79104 ) N ;
END COMPONENTS
BLOCKAGES 4 ;
    - PLACEMENT + SOFT RECT ( 18880 79080 ) ( 28880 89080 ) ;
    - PLACEMENT + SOFT RECT ( 45600 79080 ) ( 59910 89080 ) ;
    - PLACEMENT + SOFT RECT ( 182256 79080 ) ( 196566 89080 ) ;
    - PLACEMENT + SOFT RECT ( 230006 79080 ) ( 244316 89080 ) ;
END BLOCKAGES
END DESIGN
