// AXI4 read memory of the top-level bench.

localparam int MAX_BURSTS = 64;
localparam int MAX_BUFS = 3 * MAX_FRAMES;

// Buffers of the run.
int     n_bufs = 0;
longint buf_base [0:MAX_BUFS-1];
longint buf_size [0:MAX_BUFS-1];
int     buf_stride [0:MAX_BUFS-1];
int     buf_kind [0:MAX_BUFS-1];
int     buf_m [0:MAX_BUFS-1];       // frame of the scene that the buffer holds
int     buf_owner [0:MAX_BUFS-1];   // ISP frame whose record names the buffer

// Bursts accepted and not yet answered whole.
bit     ob_used [0:MAX_BURSTS-1];
int     ob_id [0:MAX_BURSTS-1];
longint ob_addr [0:MAX_BURSTS-1];
int     ob_len [0:MAX_BURSTS-1];
int     ob_beat [0:MAX_BURSTS-1];
longint ob_due [0:MAX_BURSTS-1];
longint ob_seq [0:MAX_BURSTS-1];
int     ob_buf [0:MAX_BURSTS-1];

int     mem_ar_ready_pct = 100;     // chance of m_axi_arready high in a cycle
bit     mem_ar_block = 1'b0;        // hold m_axi_arready low
bit     mem_ready_in_reset = 1'b0;  // keep both channels ready (a stray beat offered) in reset
int     mem_stray_pending = 0;      // stray beats to offer (RIDs with no burst outstanding)
longint mem_err_at [0:1];           // cycles from which the next beat has an error response
int     mem_err_next = 2;

longint ar_count = 0;
longint ar_seq = 0;
int     outstanding = 0;
int     outstanding_max = 0;
longint r_beats = 0;
longint strays_taken = 0;
longint err_beats_taken = 0;
longint ooo_beats = 0;              // beats of a burst offered while an older burst waits
longint interleaved_beats = 0;      // beats of a burst offered while another burst is part-way
longint split_4k [0:2];             // bursts that end at a 4 KB boundary, by buffer kind
longint reads_of_kind [0:2];
longint first_ar_cycle = -1;        // first AR accepted since the last core reset
longint first_araddr = 0;
int     q_owner_max = -1;
int     s_owner_max = -1;
longint ar_q_in_window = 0;         // window reads while a measured output window is open
bit     ar_window_open = 1'b0;

int     trace_id = -1;              // +trace_id=N prints the AR and R transfers of one ID
int     r_slot = -1;                // burst of the beat offered, -1 for a stray beat
bit     r_err = 1'b0;
int     r_last_slot = -1;
bit     ar_prev_valid = 1'b0;
bit     ar_prev_ready = 1'b0;
logic [60:0] ar_prev_word = 61'd0;

initial begin
  for (int i = 0; i < MAX_BURSTS; i++) ob_used[i] = 1'b0;
  for (int k = 0; k < 3; k++) begin
    split_4k[k] = 0;
    reads_of_kind[k] = 0;
  end
end

task automatic mem_build();
  n_bufs = 0;
  for (int j = 0; j < n_frames; j++) begin
    buf_base[n_bufs] = frm_ref_base[j];
    buf_size[n_bufs] = longint'(frm_ref_stride[j]) * q_h;
    buf_stride[n_bufs] = frm_ref_stride[j];
    buf_kind[n_bufs] = BUF_Q;
    buf_m[n_bufs] = j - 1;
    buf_owner[n_bufs] = j;
    n_bufs++;
    buf_base[n_bufs] = frm_y_base[j];
    buf_size[n_bufs] = longint'(frm_src_y_stride[j]) * param[P_SRC_H];
    buf_stride[n_bufs] = frm_src_y_stride[j];
    buf_kind[n_bufs] = BUF_Y;
    buf_m[n_bufs] = j;
    buf_owner[n_bufs] = j;
    n_bufs++;
    buf_base[n_bufs] = frm_c_base[j];
    buf_size[n_bufs] = longint'(frm_src_c_stride[j]) * (param[P_SRC_H] / 2);
    buf_stride[n_bufs] = frm_src_c_stride[j];
    buf_kind[n_bufs] = BUF_C;
    buf_m[n_bufs] = j;
    buf_owner[n_bufs] = j;
    n_bufs++;
  end
endtask

function automatic int find_buf(longint addr, longint bytes);
  for (int b = 0; b < n_bufs; b++) begin
    if (addr >= buf_base[b] && addr + bytes <= buf_base[b] + buf_size[b]) return b;
  end
  return -1;
endfunction

// The contents are computed from the scene: each frame's buffers (the quarter-scale copy named by
// its REF_BASE, its luma and CbCr planes) hold the procedural frames of tb/eis_scene.svh.
function automatic logic [255:0] mem_beat(int b, longint addr);
  logic [255:0] d;
  longint off;
  int x;
  int y;
  off = addr - buf_base[b];
  y = int'(off / buf_stride[b]);
  x = int'(off % buf_stride[b]);
  for (int k = 0; k < 32; k++) d[8*k +: 8] = 8'(buffer_byte(buf_m[b], buf_kind[b], x + k, y));
  return d;
endfunction

function automatic bit id_outstanding(int id);
  for (int i = 0; i < MAX_BURSTS; i++) begin
    if (ob_used[i] && ob_id[i] == id) return 1'b1;
  end
  return 1'b0;
endfunction

task automatic mem_inject_strays(int n);
  mem_stray_pending += n;
endtask

// Two beats with an error response: the first offered from cycle c, the next from c + gap.
task automatic mem_inject_errors(longint c, int gap);
  mem_err_at[0] = c;
  mem_err_at[1] = c + gap;
  mem_err_next = 0;
endtask

// Checks on every AR: 32-byte beats (arsize 5), INCR, arcache 0011, arprot 000, 32-byte aligned,
// 1 to 8 beats, no 4 KB crossing, an ID with no burst outstanding, stable while not ready, inside
// one buffer of a frame whose first beat has been accepted, and buffers of a kind read in frame
// order.
task automatic mem_accept_ar();
  longint addr;
  int len;
  int id;
  int b;
  int slot;
  addr = longint'(m_axi_araddr);
  len = int'(m_axi_arlen);
  id = int'(m_axi_arid);
  ar_count++;
  if (first_ar_cycle < 0) begin
    first_ar_cycle = cyc;
    first_araddr = addr;
  end
  if ($isunknown({m_axi_araddr, m_axi_arlen, m_axi_arid, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot}))
    error("an AR with unknown bits");
  if (m_axi_arsize !== 3'd5) error($sformatf("arsize %0d, not 5 (32 bytes)", m_axi_arsize));
  if (m_axi_arburst !== 2'd1) error($sformatf("arburst %0d, not INCR", m_axi_arburst));
  if (m_axi_arcache !== 4'b0011) error($sformatf("arcache %b, not 0011", m_axi_arcache));
  if (m_axi_arprot !== 3'b000) error($sformatf("arprot %b, not 000", m_axi_arprot));
  if (addr % 32 != 0) error($sformatf("araddr 0x%010x is not 32-byte aligned", addr));
  if (len > 7) error($sformatf("arlen %0d: more than 8 beats", len));
  if (addr % 4096 + 32 * (len + 1) > 4096)
    error($sformatf("AR at 0x%010x of %0d beats crosses a 4 KB boundary", addr, len + 1));
  if (id == trace_id) $display("cycle %0d: AR id %0d addr 0x%010x len %0d", cyc, id, addr, len);
  if (id_outstanding(id)) error($sformatf("ARID %0d issued while a burst with that ID is outstanding", id));
  b = find_buf(addr, 32 * (len + 1));
  if (b < 0) begin
    error($sformatf("AR at 0x%010x of %0d beats lies in no buffer of the run", addr, len + 1));
  end else begin
    reads_of_kind[buf_kind[b]]++;
    if ((addr + 32 * (len + 1)) % 4096 == 0) split_4k[buf_kind[b]]++;
    if (buf_owner[b] > isp_last_tuser)
      error($sformatf("AR at 0x%010x reads a buffer of ISP frame %0d before that frame started", addr, buf_owner[b]));
    if (buf_kind[b] == BUF_Q) begin
      if (buf_owner[b] < q_owner_max)
        error($sformatf("window read of ISP frame %0d's reference after one of frame %0d", buf_owner[b], q_owner_max));
      if (buf_owner[b] > q_owner_max) q_owner_max = buf_owner[b];
      if (ar_window_open) ar_q_in_window++;
    end else begin
      if (buf_owner[b] < s_owner_max)
        error($sformatf("source read of ISP frame %0d after one of frame %0d", buf_owner[b], s_owner_max));
      if (buf_owner[b] > s_owner_max) s_owner_max = buf_owner[b];
    end
  end
  slot = -1;
  for (int i = 0; i < MAX_BURSTS; i++) begin
    if (!ob_used[i]) begin
      slot = i;
      break;
    end
  end
  if (slot < 0) fail_now("more than 64 bursts outstanding");
  ob_used[slot] = 1'b1;
  ob_id[slot] = id;
  ob_addr[slot] = addr;
  ob_len[slot] = len;
  ob_beat[slot] = 0;
  ob_due[slot] = cyc + mem_latency;
  ob_seq[slot] = ar_seq++;
  ob_buf[slot] = b;
  outstanding++;
  if (outstanding > outstanding_max) outstanding_max = outstanding;
endtask

// Drop every burst outstanding: the NoC port is reset with core_rst_n.
task automatic mem_drop_all();
  for (int i = 0; i < MAX_BURSTS; i++) ob_used[i] = 1'b0;
  outstanding = 0;
  q_owner_max = -1;
  s_owner_max = -1;
  first_ar_cycle = -1;
endtask

// Each burst is answered mem_latency cycles after it is accepted; due bursts are served in a random
// order, beat by beat, so that bursts return out of order and interleaved across RIDs.
function automatic int pick_due();
  int n;
  int pick;
  int oldest;
  n = 0;
  oldest = -1;
  for (int i = 0; i < MAX_BURSTS; i++) begin
    if (ob_used[i] && ob_due[i] <= cyc) begin
      n++;
      if (oldest < 0 || ob_seq[i] < ob_seq[oldest]) oldest = i;
    end
  end
  if (n == 0) return -1;
  pick = rand_range(0, n - 1);
  for (int i = 0; i < MAX_BURSTS; i++) begin
    if (ob_used[i] && ob_due[i] <= cyc) begin
      if (pick == 0) begin
        if (i != oldest) ooo_beats++;
        return i;
      end
      pick--;
    end
  end
  return -1;
endfunction

// An ID with no burst outstanding and none waiting on the AR channel (the design holds a
// table entry for an AR it offers), or -1 if there is none.
function automatic int free_id();
  int id;
  int start;
  start = rand_range(0, 31);
  for (int k = 0; k < 32; k++) begin
    id = (start + k) % 32;
    if (!id_outstanding(id) && !(m_axi_arvalid === 1'b1 && int'(m_axi_arid) == id)) return id;
  end
  return -1;
endfunction

always @(posedge core_clk) begin
  int s;
  int stray_id;
  bit in_reset;
  bit offered;
  in_reset = rst_model || !core_rst_n;
  // AR channel
  if (checks_on && !rst_model && cyc - rst_low_cycle > 3 && ar_prev_valid && !ar_prev_ready) begin
    if (m_axi_arvalid !== 1'b1)
      error("m_axi_arvalid fell before the AR was accepted");
    else if ({m_axi_araddr, m_axi_arlen, m_axi_arid, m_axi_arsize, m_axi_arburst, m_axi_arcache} !== ar_prev_word)
      error("an AR changed before it was accepted");
  end
  if (m_axi_arvalid === 1'b1 && m_axi_arready && !rst_model) mem_accept_ar();
  ar_prev_valid = (m_axi_arvalid === 1'b1) && !rst_model;
  ar_prev_ready = m_axi_arready;
  ar_prev_word = {m_axi_araddr, m_axi_arlen, m_axi_arid, m_axi_arsize, m_axi_arburst, m_axi_arcache};
  // R channel: the beat offered is taken
  offered = m_axi_rvalid;
  if (offered && m_axi_rready === 1'b1 && !rst_model) begin
    r_beats++;
    if (r_err) err_beats_taken++;
    if (int'(m_axi_rid) == trace_id)
      $display("cycle %0d: R id %0d taken, %s, rresp %0d rlast %0d", cyc, m_axi_rid, r_slot < 0 ? "stray" : $sformatf("beat %0d of %0d", ob_beat[r_slot], ob_len[r_slot] + 1), m_axi_rresp, m_axi_rlast);
    if (r_slot < 0) begin
      strays_taken++;
    end else begin
      ob_beat[r_slot]++;
      if (ob_beat[r_slot] > ob_len[r_slot]) begin
        ob_used[r_slot] = 1'b0;
        outstanding--;
      end
    end
    offered = 1'b0;
  end
  // The NoC port is reset with core_rst_n: it drops the reads in flight.
  if (!core_rst_n) begin
    mem_drop_all();
    if (r_slot >= 0) offered = 1'b0;
  end
  // Offer the next beat.
  if (!offered) begin
    r_err = 1'b0;
    s = -2;
    stray_id = free_id();
    if ((mem_stray_pending > 0 || (mem_ready_in_reset && in_reset)) && stray_id >= 0) begin
      s = -1;
      if (mem_stray_pending > 0) mem_stray_pending--;
    end else if (!in_reset) begin
      s = pick_due();
      if (s < 0) s = -2;
    end
    m_axi_rlast <= 1'b0;
    m_axi_rresp <= 2'd0;
    if (s != -2) begin
      r_slot = s;
      offered = 1'b1;
      if (s < 0) begin
        m_axi_rid <= 5'(stray_id);
        m_axi_rdata <= {8{rand32()}};
        m_axi_rlast <= 1'b1;
      end else begin
        if (r_last_slot >= 0 && r_last_slot != s && ob_used[r_last_slot] && ob_beat[r_last_slot] > 0) interleaved_beats++;
        r_last_slot = s;
        m_axi_rid <= 5'(ob_id[s]);
        m_axi_rlast <= (ob_beat[s] == ob_len[s]);
        if (ob_buf[s] >= 0) m_axi_rdata <= mem_beat(ob_buf[s], ob_addr[s] + 32 * ob_beat[s]);
        else m_axi_rdata <= '0;
      end
      if (mem_err_next < 2 && cyc >= mem_err_at[mem_err_next]) begin
        m_axi_rresp <= 2'b10;
        r_err = 1'b1;
        mem_err_next++;
      end
    end
  end
  m_axi_rvalid <= offered;
  m_axi_arready <= !mem_ar_block && (in_reset ? mem_ready_in_reset : (mem_ar_ready_pct >= 100 || rand_range(0, 99) < mem_ar_ready_pct));
end
