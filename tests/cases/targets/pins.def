# Pin excerpt: core_clk at the southeast corner and m_axi_araddr[0] on the south edge; the other pins as placed.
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
    - u_win_a0.u_mem fakeram_256x64 + FIXED ( 28880 122160 ) FN ;
    - u_win_a1.u_mem fakeram_256x64 + FIXED ( 59910 122160 ) N ;
    - u_win_a2.u_mem fakeram_256x64 + FIXED ( 76630 122160 ) FN ;
    - u_win_a3.u_mem fakeram_256x64 + FIXED ( 107660 122160 ) N ;
    - u_win_b0.u_mem fakeram_256x64 + FIXED ( 28880 79104 ) FN ;
    - u_win_b1.u_mem fakeram_256x64 + FIXED ( 59910 79104 ) N ;
    - u_win_b2.u_mem fakeram_256x64 + FIXED ( 76630 79104 ) FN ;
    - u_win_b3.u_mem fakeram_256x64 + FIXED ( 107660 79104 ) N ;
END COMPONENTS
PINS 8 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 260016 42 ) N ;
    - m_axi_araddr[0] + NET m_axi_araddr[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 125436 42 ) N ;
    - m_axi_arvalid + NET m_axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 133212 166278 ) N ;
    - s_isp_tvalid + NET s_isp_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 74640 ) N ;
    - m_enc_tvalid + NET m_enc_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 263161 74640 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 176336 35 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 37968 35 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6156 42 ) N ;
END PINS
END DESIGN
