// Encoder stream monitor of the top-level bench.

int     enc_n = 0;              // output frame expected next (index into out_frame)
int     enc_beat = 0;           // beats of that frame taken so far
bit     enc_compare = 1'b1;     // compare the data with the model
int     enc_duty = 100;         // chance in percent of m_enc_tready high in a cycle
longint enc_low_from = -1;      // m_enc_tready low from this cycle ...
longint enc_low_to = -1;        // ... to this one
bit     enc_hold = 1'b0;        // m_enc_tready low while set (set and cleared by a run)
longint enc_first [0:MAX_OUT-1];
longint enc_last [0:MAX_OUT-1];
longint enc_tile_first [0:60*135-1];
int     enc_frames_done = 0;
int     enc_frames_cut = 0;
longint enc_mismatches = 0;
longint enc_beats = 0;
bit     enc_prev_valid = 1'b0;
bit     enc_prev_ready = 1'b0;
logic [65:0] enc_prev_word = 66'd0;
bit     enc_was_reset = 1'b0;

// Drives m_enc_tready by a pattern and checks each beat against the model's tiles of the expected
// output frame, m_enc_tlast on beat 191 of each tile, m_enc_tuser on the first beat of each
// frame, and that a beat offered stays stable until it is taken.
initial begin
  for (int i = 0; i < MAX_OUT; i++) begin
    enc_first[i] = -1;
    enc_last[i] = -1;
  end
end

function automatic bit enc_ready_next(longint c);
  if (enc_hold) return 1'b0;
  if (c >= enc_low_from && c <= enc_low_to) return 1'b0;
  if (enc_duty >= 100) return 1'b1;
  return rand_range(0, 99) < enc_duty;
endfunction

// Beat idx of the expected output frames (counted from the first beat of output frame 0): from
// tile_beats, or with +tiles=FILE the next word of FILE, which holds the beats in output order,
// one hexadecimal word a line after comment lines that start with //.
bit tiles_bad = 1'b0;
function automatic logic [63:0] expected_beat(longint idx);
  string line;
  logic [63:0] w;
  if (tiles_fd == 0) return tile_beats[idx];
  if (tiles_bad) return 64'd0;
  if (idx != tiles_read) begin
    tiles_bad = 1'b1;
    error($sformatf("beat %0d compared out of the order of %s (next word %0d)", idx, tiles_file, tiles_read));
    return 64'd0;
  end
  while (1) begin
    if ($fgets(line, tiles_fd) == 0) begin
      tiles_bad = 1'b1;
      error($sformatf("%s ends after %0d beats", tiles_file, tiles_read));
      return 64'd0;
    end
    if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
    if ($sscanf(line, "%h", w) != 1) begin
      tiles_bad = 1'b1;
      error($sformatf("%s: word %0d is not a hexadecimal word", tiles_file, tiles_read));
      return 64'd0;
    end
    tiles_read++;
    return w;
  end
endfunction

// With +tiles=FILE: every word of FILE was compared, and no word is left.
function automatic void check_tiles_file_end();
  string line;
  if (tiles_fd == 0 || tiles_bad) return;
  if (tiles_read != out_base[n_out]) error($sformatf("%0d beats of %s compared, the output frames have %0d", tiles_read, tiles_file, out_base[n_out]));
  while ($fgets(line, tiles_fd) != 0) begin
    if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
    if (line.len() > 1) begin
      error($sformatf("%s has more words than the %0d beats of the output frames", tiles_file, out_base[n_out]));
      break;
    end
  end
endfunction

// The next output frame expected is number n of the case's list.
task automatic enc_expect(int n);
  enc_n = n;
  enc_beat = 0;
endtask

// Wait until n output frames have ended, whole or cut by a core reset.
task automatic wait_out_frames(int n, longint limit);
  longint start;
  start = cyc;
  while (enc_n < n) begin
    @(posedge core_clk);
    if (cyc - start > limit) fail_now($sformatf("output frame %0d (ISP frame %0d) not complete: %0d of %0d beats",
                                             enc_n, out_frame[enc_n], enc_beat, frame_tiles(enc_n) * 192));
  end
endtask

always @(posedge core_clk) begin
  int tile;
  int beat;
  logic [63:0] expected;
  // A core reset cuts off the frame in flight; the next frame starts with m_enc_tuser.
  if (rst_model) begin
    if (enc_beat != 0) begin
      enc_frames_cut++;
      enc_n++;
      enc_beat = 0;
    end
    enc_was_reset = 1'b1;
  end
  if (checks_on && !rst_model && cyc - rst_low_cycle > 3) begin
    if (enc_prev_valid && !enc_prev_ready) begin
      if (m_enc_tvalid !== 1'b1)
        error("m_enc_tvalid fell before its beat was taken");
      else if ({m_enc_tuser, m_enc_tlast, m_enc_tdata} !== enc_prev_word)
        error("an encoder beat changed before it was taken");
    end
  end
  if (m_enc_tvalid === 1'b1 && m_enc_tready && !rst_model) begin
    enc_beats++;
    if (!enc_compare) begin
      if (m_enc_tuser !== (enc_beat == 0))
        error($sformatf("m_enc_tuser is %b on beat %0d of an output frame", m_enc_tuser, enc_beat));
      if (m_enc_tlast !== (enc_beat % 192 == 191))
        error($sformatf("m_enc_tlast is %b on beat %0d of a tile", m_enc_tlast, enc_beat % 192));
      if (enc_beat == 0) enc_first[enc_n % MAX_OUT] = cyc;
      enc_beat++;
      if (enc_beat == tile_count * 192) begin
        enc_last[enc_n % MAX_OUT] = cyc;
        enc_frames_done++;
        enc_n++;
        enc_beat = 0;
      end
    end else if (enc_n >= n_out) begin
      error($sformatf("an output frame beyond the %0d expected", n_out));
    end else begin
      tile = enc_beat / 192;
      beat = enc_beat % 192;
      if (enc_beat == 0) enc_first[enc_n] = cyc;
      if (beat == 0 && tile < 60 * 135) enc_tile_first[tile] = cyc;
      if (m_enc_tuser !== (enc_beat == 0))
        error($sformatf("m_enc_tuser is %b on beat %0d of output frame %0d", m_enc_tuser, enc_beat, enc_n));
      if (m_enc_tlast !== (beat == 191))
        error($sformatf("m_enc_tlast is %b on beat %0d of tile %0d", m_enc_tlast, beat, tile));
      expected = expected_beat(out_base[enc_n] + tile * 192 + beat);
      if (enc_compare && !tiles_bad && m_enc_tdata !== expected) begin
        enc_mismatches++;
        if (enc_mismatches <= 8)
          $display("mismatch: output frame %0d (ISP frame %0d) tile %0d (%0d, %0d) beat %0d: 0x%016x, model 0x%016x",
                   enc_n, out_frame[enc_n], tile, tile % frm_out_tx[out_frame[enc_n]], tile / frm_out_tx[out_frame[enc_n]], beat, m_enc_tdata, expected);
        if (enc_mismatches == 1)
          error($sformatf("output frame %0d (ISP frame %0d) tile %0d beat %0d differs from the model",
                          enc_n, out_frame[enc_n], tile, beat));
      end
      enc_beat++;
      if (enc_beat == frame_tiles(enc_n) * 192) begin
        enc_last[enc_n] = cyc;
        enc_frames_done++;
        enc_n++;
        enc_beat = 0;
      end
    end
  end
  enc_prev_valid = (m_enc_tvalid === 1'b1) && !rst_model;
  enc_prev_ready = m_enc_tready;
  enc_prev_word = {m_enc_tuser, m_enc_tlast, m_enc_tdata};
  m_enc_tready <= enc_ready_next(cyc + 1);
end
