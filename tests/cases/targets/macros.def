# Macro excerpt: window bank a0 placed R0 (pins west, toward the block queue) instead of MY.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eis_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 263196 166320 ) ;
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
    - u_win_a0.u_mem fakeram_256x64 + FIXED ( 28880 122160 ) N ;
    - u_win_a1.u_mem fakeram_256x64 + FIXED ( 59910 122160 ) N ;
    - u_win_a2.u_mem fakeram_256x64 + FIXED ( 76630 122160 ) FN ;
    - u_win_a3.u_mem fakeram_256x64 + FIXED ( 107660 122160 ) N ;
    - u_win_b0.u_mem fakeram_256x64 + FIXED ( 28880 79104 ) FN ;
    - u_win_b1.u_mem fakeram_256x64 + FIXED ( 59910 79104 ) N ;
    - u_win_b2.u_mem fakeram_256x64 + FIXED ( 76630 79104 ) FN ;
    - u_win_b3.u_mem fakeram_256x64 + FIXED ( 107660 79104 ) N ;
END COMPONENTS
END DESIGN
