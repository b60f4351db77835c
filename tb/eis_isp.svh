// ISP stream driver of the top-level bench.

localparam int ISP_QUEUE = 64;

int     isp_q_frame [0:ISP_QUEUE-1];
longint isp_q_at [0:ISP_QUEUE-1];
int     isp_q_head = 0;
int     isp_q_tail = 0;

bit     isp_busy = 1'b0;
int     isp_cur = -1;           // ISP frame being sent
int     isp_x = 0;
int     isp_y = 0;
int     isp_gap = 0;
int     isp_valid_pct = 100;    // chance of offering a beat in a cycle
longint isp_tuser_cycle [0:MAX_FRAMES-1];   // edge at which frame j's first beat was accepted
longint isp_end_cycle [0:MAX_FRAMES-1];     // edge at which its last beat was accepted
longint isp_stall [0:MAX_FRAMES-1];         // cycles with s_isp_tvalid high and s_isp_tready low
int     isp_last_tuser = -1;    // last frame whose first beat was accepted
int     isp_frames_sent = 0;

// Quarter-scale frames of q_w x q_h pixels, 8 pixels a beat, s_isp_tlast on the last beat of each
// line, s_isp_tuser on the first beat of a frame, line_gap idle cycles after each line; frames are
// queued with the cycle at which each may start.
initial begin
  for (int i = 0; i < MAX_FRAMES; i++) begin
    isp_tuser_cycle[i] = -1;
    isp_end_cycle[i] = -1;
    isp_stall[i] = 0;
  end
end

// Queue ISP frame j to start at cycle c (or as soon as the previous frame has been sent).
task automatic isp_send(int j, longint c);
  isp_q_frame[isp_q_tail % ISP_QUEUE] = j;
  isp_q_at[isp_q_tail % ISP_QUEUE] = c;
  isp_q_tail++;
endtask

task automatic wait_tuser(int j, longint limit);
  longint start;
  start = cyc;
  while (isp_tuser_cycle[j] < 0) begin
    @(posedge core_clk);
    if (cyc - start > limit) fail_now($sformatf("the first beat of ISP frame %0d was not accepted", j));
  end
endtask

task automatic wait_isp_done(int j, longint limit);
  longint start;
  start = cyc;
  while (isp_end_cycle[j] < 0) begin
    @(posedge core_clk);
    if (cyc - start > limit) fail_now($sformatf("ISP frame %0d was not accepted whole", j));
  end
endtask

function automatic logic [63:0] isp_beat(int j, int x, int y);
  logic [63:0] d;
  for (int k = 0; k < 8; k++) d[8*k +: 8] = 8'(q_pixel(j, x + k, y));
  return d;
endfunction

always @(posedge core_clk) begin
  if (s_isp_tvalid && s_isp_tready === 1'b1) begin
    if (s_isp_tuser) begin
      isp_tuser_cycle[isp_cur] = cyc;
      isp_last_tuser = isp_cur;
    end
    isp_x = isp_x + 8;
    if (isp_x >= q_w) begin
      isp_x = 0;
      isp_y = isp_y + 1;
      isp_gap = line_gap;
      // A frame that the case cuts short (frm_lines below q_h) ends after that many lines; the
      // next frame's s_isp_tuser follows.
      if (isp_y >= frm_lines[isp_cur]) begin
        isp_busy = 1'b0;
        isp_end_cycle[isp_cur] = cyc;
        isp_frames_sent++;
      end
    end
  end
  if (s_isp_tvalid && s_isp_tready !== 1'b1) begin
    if (isp_cur >= 0) isp_stall[isp_cur] = isp_stall[isp_cur] + 1;
  end else begin
    if (!isp_busy && isp_q_head != isp_q_tail && cyc >= isp_q_at[isp_q_head % ISP_QUEUE]) begin
      isp_cur = isp_q_frame[isp_q_head % ISP_QUEUE];
      isp_q_head++;
      isp_busy = 1'b1;
      isp_x = 0;
      isp_y = 0;
      isp_gap = 0;
    end
    if (isp_busy && isp_gap == 0 && (isp_valid_pct >= 100 || rand_range(0, 99) < isp_valid_pct)) begin
      s_isp_tvalid <= 1'b1;
      s_isp_tdata <= isp_beat(isp_cur, isp_x, isp_y);
      s_isp_tlast <= (isp_x + 8 >= q_w);
      s_isp_tuser <= (isp_x == 0 && isp_y == 0);
    end else begin
      s_isp_tvalid <= 1'b0;
      s_isp_tlast <= 1'b0;
      s_isp_tuser <= 1'b0;
      if (isp_gap > 0) isp_gap = isp_gap - 1;
    end
  end
end
