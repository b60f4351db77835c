// Output buffer and tile packer of the resampler: samples into beats of the encoder stream.
module eis_rsmp_out (
  input  wire        clk,
  input  wire        rst,
  // scan shift, low when unconnected
  input  wire        scan_en = 1'b0,
  // samples
  input  wire        o_v,
  input  wire [7:0]  o_byte,
  input  wire        o_tile_end,
  input  wire        o_frame_first,
  input  wire        o_frame_last,
  // encoder stream
  output wire [63:0] m_enc_tdata,
  output wire        m_enc_tvalid,
  input  wire        m_enc_tready,
  output wire        m_enc_tlast,
  output wire        m_enc_tuser,
  // events
  output wire        beat_pop,
  output reg         frame_done
);

  reg  [2:0]  asm_cnt;
  reg         asm_user;
  reg  [63:0] buf_data [0:2];
  reg  [2:0]  buf_flag [0:2];
  reg  [1:0]  wr_ptr;
  reg  [1:0]  rd_ptr;
  reg  [1:0]  count;
  reg         tvalid_q;
  wire        push;
  wire [2:0]  flags;
  wire [1:0]  count_next;
  reg  [63:0] head_data;
  reg  [2:0]  head_flag;
  wire        cg_out_en;
  wire        gclk_out;

  assign push = o_v & (asm_cnt == 3'd7);
  assign flags = {o_frame_last, o_tile_end, (asm_cnt == 3'd0) ? o_frame_first : asm_user};

  // Clock gate of the beat buffer (data and flags) and of the beat's user flag: open with each
  // sample and in reset (the flags are reset), closed while no sample arrives.
  assign cg_out_en = o_v | rst;

  eis_clk_gate u_cg_out (
    .clk     (clk),
    .en      (cg_out_en),
    .test_en (scan_en),
    .gclk    (gclk_out)
  );

  // Sample count within the beat.
  always @(posedge clk) begin
    if (rst) begin
      asm_cnt <= 3'd0;
    end else if (o_v) begin
      asm_cnt <= asm_cnt + 3'd1;
    end
  end

  always @(posedge gclk_out) begin
    if (o_v & (asm_cnt == 3'd0)) begin
      asm_user <= o_frame_first;
    end
  end

  // beat buffer
  // The flags are reset, so m_enc_tlast and m_enc_tuser are known from reset on. The data are not.
  always @(posedge gclk_out) begin
    if (o_v) begin
      buf_data[wr_ptr][8 * asm_cnt +: 8] <= o_byte;
    end
  end

  always @(posedge gclk_out) begin
    if (rst) begin
      buf_flag[0] <= 3'd0;
      buf_flag[1] <= 3'd0;
      buf_flag[2] <= 3'd0;
    end else if (push) begin
      buf_flag[wr_ptr] <= flags;
    end
  end

  assign beat_pop = m_enc_tvalid & m_enc_tready;
  assign count_next = count + {1'b0, push} - {1'b0, beat_pop};

  always @(posedge clk) begin
    if (rst) begin
      wr_ptr <= 2'd0;
      rd_ptr <= 2'd0;
      count <= 2'd0;
      tvalid_q <= 1'b0;
    end else begin
      if (push) begin
        wr_ptr <= (wr_ptr == 2'd2) ? 2'd0 : wr_ptr + 2'd1;
      end
      if (beat_pop) begin
        rd_ptr <= (rd_ptr == 2'd2) ? 2'd0 : rd_ptr + 2'd1;
      end
      count <= count_next;
      tvalid_q <= (count_next != 2'd0);
    end
  end

  // Head of the beat buffer: one case item per entry, entry 0 the default, so that no read
  // passes the end of the three entries (rd_ptr counts 0, 1, 2; an assertion below).
  always @(*) begin
    case (rd_ptr)
      2'd1: begin
        head_data = buf_data[1];
        head_flag = buf_flag[1];
      end
      2'd2: begin
        head_data = buf_data[2];
        head_flag = buf_flag[2];
      end
      default: begin
        head_data = buf_data[0];
        head_flag = buf_flag[0];
      end
    endcase
  end

  assign m_enc_tvalid = tvalid_q & ~rst;
  assign m_enc_tdata = head_data;
  assign m_enc_tuser = head_flag[0];
  assign m_enc_tlast = head_flag[1];

  always @(posedge clk) begin
    if (rst) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= beat_pop & head_flag[2];
    end
  end

  // assertion
  always @(posedge clk) assert (!(!rst && o_v && (count == 2'd3))) else $error("eis_rsmp_out: sample for a full beat buffer");

  // assertion
  always @(posedge clk) assert (!(!rst && ((rd_ptr == 2'd3) || (wr_ptr == 2'd3)))) else $error("eis_rsmp_out: beat buffer pointer past the third entry");

endmodule
