// The run's case of the top-level bench: settings, buffers, parameters and expected results.

localparam int MAX_SETUP = 1024;
localparam int MAX_REGS = 64;
localparam int MAX_FRAME_REGS = 128;
localparam int MAX_OUT = 16;
localparam int MAX_EST = 16;
localparam int MAX_TILE_BEATS = 65536;

localparam int P_FRAMES = 0;          // ISP frames the run may send (0 .. P_FRAMES - 1)
localparam int P_Q_W = 1;
localparam int P_Q_H = 2;
localparam int P_OUT_TX = 3;
localparam int P_OUT_TY = 4;
localparam int P_PERIOD = 5;          // ISP frame period, core cycles
localparam int P_LINE_GAP = 6;        // idle cycles after each ISP line
localparam int P_REF_STRIDE = 7;
localparam int P_SRC_Y_STRIDE = 8;
localparam int P_SRC_C_STRIDE = 9;
localparam int P_SRC_H = 10;
localparam int P_SRC_W = 11;
localparam int P_N_OUT = 12;
localparam int P_N_EST = 13;
localparam int P_MAX_CYCLES = 14;
localparam int P_GRID_X0 = 15;
localparam int P_GRID_Y0 = 16;
localparam int P_ENABLE = 17;         // CTRL value of the run (ENABLE)
localparam int P_COUNT = 18;

logic [63:0] setup_words [0:MAX_SETUP-1];
logic [63:0] est_words [0:8*MAX_EST-1];
logic [63:0] tile_beats [0:MAX_TILE_BEATS-1];
string  tiles_file = "";        // +tiles=FILE: the expected beats, read from FILE as they are compared
int     tiles_fd = 0;
longint tiles_read = 0;         // words of FILE read so far

int     n_regs = 0;
int     reg_addr [0:MAX_REGS-1];
int     reg_data [0:MAX_REGS-1];
longint frm_ref_base [0:MAX_FRAMES-1];
longint frm_y_base [0:MAX_FRAMES-1];
longint frm_c_base [0:MAX_FRAMES-1];
int     frm_ref_stride [0:MAX_FRAMES-1];
int     frm_lines [0:MAX_FRAMES-1];    // lines the ISP sends of each frame
int     n_frame_regs = 0;
int     frame_reg_frame [0:MAX_FRAME_REGS-1];
int     frame_reg_addr [0:MAX_FRAME_REGS-1];
int     frame_reg_data [0:MAX_FRAME_REGS-1];
int     frm_src_y_stride [0:MAX_FRAMES-1];
int     frm_src_c_stride [0:MAX_FRAMES-1];
int     frm_out_tx [0:MAX_FRAMES-1];
int     frm_out_ty [0:MAX_FRAMES-1];
longint out_base [0:MAX_OUT];      // first beat of output frame n in tile_beats
longint param [0:P_COUNT-1];
int     out_frame [0:MAX_OUT-1];
int     est_frame [0:MAX_EST-1];

int     n_frames;
int     q_w;
int     q_h;
int     out_tx;
int     out_ty;
longint frame_period;
int     line_gap;
int     n_out;
int     n_est;
longint p_max_cycles;
int     tile_count;

// Tiles of output frame n (its ISP frame's OUT_TILES).
function automatic int frame_tiles(int n);
  return frm_out_tx[out_frame[n]] * frm_out_ty[out_frame[n]];
endfunction

// Reads tests/cases/top/NAME/ (written by model/gen_top_cases.py, or model/gen_fullframe.py for
// fullframe, whose expected beats come from +tiles=FILE instead of tiles.hex). setup.hex holds 64-bit words
// {key[63:56], index[55:44], value[43:0]}, ended by a zero word:
//   key 1  a register setting: index = byte address, value[31:0] = data
//   key 2  REF_BASE of frame index (the buffer that holds quarter-scale frame index - 1)
//   key 3  SRC_Y_BASE of frame index
//   key 4  SRC_C_BASE of frame index
//   key 5  run parameter number index (P_* above)
//   key 6  output frame number index: value = ISP frame whose warp it is
//   key 7  estimate number index: value = ISP frame whose estimate it is
//   key 8  REF_STRIDE of frame index (where a run changes it per frame)
//   key 9  a register of one frame: index = frame << 8 | address >> 2, value[31:0] = data;
//          written with that frame's buffers (SRC_STRIDE, GRID_COUNT and OUT_TILES may
//          change from frame to frame)
//   key 10 lines of ISP frame index, where the ISP cuts that frame short (a frame shorter
//          than its grid); other frames have Q height lines
task automatic load_case();
  int i;
  int key;
  int idx;
  longint value;
  for (i = 0; i < MAX_SETUP; i++) setup_words[i] = 64'd0;
  for (i = 0; i < P_COUNT; i++) param[i] = -1;
  for (i = 0; i < MAX_FRAMES; i++) frm_ref_stride[i] = -1;
  for (i = 0; i < MAX_FRAMES; i++) frm_lines[i] = -1;
  $readmemh({case_dir, "/setup.hex"}, setup_words);
  $readmemh({case_dir, "/frames.hex"}, frame_words);
  $readmemh({case_dir, "/est.hex"}, est_words);
  if (tiles_file == "") begin
    $readmemh({case_dir, "/tiles.hex"}, tile_beats);
  end else begin
    tiles_fd = $fopen(tiles_file, "r");
    if (tiles_fd == 0) fail_now({"cannot open the expected beats ", tiles_file});
  end
  for (i = 0; i < MAX_SETUP; i++) begin
    if ($isunknown(setup_words[i]) || setup_words[i] == 64'd0) break;
    key = int'(setup_words[i][63:56]);
    idx = int'(setup_words[i][55:44]);
    value = longint'(setup_words[i][43:0]);
    case (key)
      1: begin
        reg_addr[n_regs] = idx;
        reg_data[n_regs] = int'(value[31:0]);
        n_regs++;
      end
      2: frm_ref_base[idx] = value;
      3: frm_y_base[idx] = value;
      4: frm_c_base[idx] = value;
      5: param[idx] = value;
      6: out_frame[idx] = int'(value);
      7: est_frame[idx] = int'(value);
      8: frm_ref_stride[idx] = int'(value);
      10: frm_lines[idx] = int'(value);
      9: begin
        frame_reg_frame[n_frame_regs] = idx >> 8;
        frame_reg_addr[n_frame_regs] = (idx & 255) << 2;
        frame_reg_data[n_frame_regs] = int'(value[31:0]);
        n_frame_regs++;
      end
      default: fail_now($sformatf("setup.hex word %0d has the unknown key %0d", i, key));
    endcase
  end
  if (i == 0) fail_now({"no settings read from ", case_dir, "/setup.hex"});
  for (i = 0; i < P_COUNT; i++) begin
    if (param[i] < 0) fail_now($sformatf("setup.hex lacks run parameter %0d", i));
  end
  n_frames = int'(param[P_FRAMES]);
  q_w = int'(param[P_Q_W]);
  q_h = int'(param[P_Q_H]);
  out_tx = int'(param[P_OUT_TX]);
  out_ty = int'(param[P_OUT_TY]);
  frame_period = param[P_PERIOD];
  line_gap = int'(param[P_LINE_GAP]);
  n_out = int'(param[P_N_OUT]);
  n_est = int'(param[P_N_EST]);
  p_max_cycles = param[P_MAX_CYCLES];
  tile_count = out_tx * out_ty;
  for (i = 0; i < MAX_FRAMES; i++) begin
    if (frm_ref_stride[i] < 0) frm_ref_stride[i] = int'(param[P_REF_STRIDE]);
    if (frm_lines[i] < 0) frm_lines[i] = q_h;
    frm_src_y_stride[i] = int'(param[P_SRC_Y_STRIDE]);
    frm_src_c_stride[i] = int'(param[P_SRC_C_STRIDE]);
    frm_out_tx[i] = out_tx;
    frm_out_ty[i] = out_ty;
  end
  for (i = 0; i < n_frame_regs; i++) begin
    case (frame_reg_addr[i])
      12'h058: begin
        frm_src_y_stride[frame_reg_frame[i]] = frame_reg_data[i] & 16'hFFFF;
        frm_src_c_stride[frame_reg_frame[i]] = (frame_reg_data[i] >> 16) & 16'hFFFF;
      end
      12'h074: begin
        frm_out_tx[frame_reg_frame[i]] = frame_reg_data[i] & 63;
        frm_out_ty[frame_reg_frame[i]] = (frame_reg_data[i] >> 8) & 255;
      end
      default: ;
    endcase
  end
  out_base[0] = 0;
  for (i = 0; i < n_out && i < MAX_OUT; i++)
    out_base[i + 1] = out_base[i] + longint'(frame_tiles(i)) * 192;
  if ($isunknown(frame_words[0])) fail_now({"no frames read from ", case_dir, "/frames.hex"});
  if (n_est > 0 && $isunknown(est_words[0])) fail_now({"no estimates read from ", case_dir, "/est.hex"});
  if (tiles_file == "" && n_out > 0 && $isunknown(tile_beats[out_base[n_out] - 1]))
    fail_now({"too few beats in ", case_dir, "/tiles.hex"});
endtask
