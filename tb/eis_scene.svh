// Procedural frames of the bench: the integer functions of model/scene.py, changed together.

localparam int KIND_TEXTURE = 0;
localparam int KIND_FLAT = 1;
localparam int KIND_OBJECT = 2;
localparam int BUF_Q = 0;  // quarter-scale copy of frame m
localparam int BUF_Y = 1;  // full-resolution luma of frame m
localparam int BUF_C = 2;  // full-resolution interleaved CbCr of frame m

// Frames of the run, from frames.hex: 16 words a frame (kind, m, a, b, c, d, e, f, ox0, oy0,
// ox1, oy1, odx, ody, 0, 0), frame -1 first.
localparam int MAX_FRAMES = 16;
localparam int WORDS_PER_FRAME = 16;
logic [63:0] frame_words [0:WORDS_PER_FRAME*(MAX_FRAMES+1)-1];

function automatic int hash8(int i, int j);
  bit [31:0] v;
  v = i * 32'h9E3779B1 + j * 32'h85EBCA77 + 32'h165667B1;
  v = v ^ (v >> 15);
  v = v * 32'h2C1B3C6D;
  v = v ^ (v >> 12);
  v = v * 32'h297A2D39;
  v = v ^ (v >> 15);
  return int'(v & 32'hFF);
endfunction

function automatic int texture(longint x16, longint y16);
  int gx;
  int gy;
  longint fx;
  longint fy;
  longint s;
  gx = int'(x16 >>> 18);
  gy = int'(y16 >>> 18);
  fx = (x16 >>> 10) & 255;
  fy = (y16 >>> 10) & 255;
  s = hash8(gx, gy) * (256 - fx) * (256 - fy) + hash8(gx + 1, gy) * fx * (256 - fy)
    + hash8(gx, gy + 1) * (256 - fx) * fy + hash8(gx + 1, gy + 1) * fx * fy;
  return int'(s >>> 16);
endfunction

// Index of frame m (m = -1 is the first entry) in frame_words.
function automatic int frame_row(int m);
  return WORDS_PER_FRAME * (m + 1);
endfunction

function automatic longint fw(int m, int k);
  return longint'(frame_words[frame_row(m) + k]);
endfunction

function automatic int q_pixel(int m, int x, int y);
  longint xx;
  longint yy;
  if (fw(m, 0) == KIND_FLAT) return 128;
  xx = fw(m, 2) * x + fw(m, 3) * y + fw(m, 4);
  yy = fw(m, 5) * x + fw(m, 6) * y + fw(m, 7);
  if (fw(m, 0) == KIND_OBJECT && x >= fw(m, 8) && x < fw(m, 10) && y >= fw(m, 9) && y < fw(m, 11)) begin
    xx = xx + fw(m, 12);
    yy = yy + fw(m, 13);
  end
  return texture(xx, yy);
endfunction

function automatic int src_luma(int m, int x, int y);
  longint xx;
  longint yy;
  if (fw(m, 0) == KIND_FLAT) return 128;
  xx = (fw(m, 2) * x + fw(m, 3) * y + 4 * fw(m, 4)) >>> 2;
  yy = (fw(m, 5) * x + fw(m, 6) * y + 4 * fw(m, 7)) >>> 2;
  if (fw(m, 0) == KIND_OBJECT && x >= 4 * fw(m, 8) && x < 4 * fw(m, 10) && y >= 4 * fw(m, 9) && y < 4 * fw(m, 11)) begin
    xx = xx + fw(m, 12);
    yy = yy + fw(m, 13);
  end
  return texture(xx, yy);
endfunction

function automatic int src_chroma_byte(int m, int x, int y);
  // x is the byte column of the interleaved plane: Cb at even x, Cr at odd x of pair x / 2.
  int u;
  u = x >>> 1;
  if (x & 1) return (7 * u + 11 * y + 29 * int'(fw(m, 1)) + 100) & 255;
  return (5 * u + 3 * y + 17 * int'(fw(m, 1))) & 255;
endfunction

function automatic int buffer_byte(int m, int kind, int x, int y);
  if (kind == BUF_Q) return q_pixel(m, x, y);
  if (kind == BUF_Y) return src_luma(m, x, y);
  return src_chroma_byte(m, x, y);
endfunction
