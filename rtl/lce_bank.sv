// Shadow bank partition: keeps the last passes of two half rows, compares each word with them and sums per group.
module lce_bank
  import lce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [BankChains-1:0]   scan_in,
  output logic [BankChains-1:0]   scan_out,

  input  logic [1:0]              slot_vld,
  input  logic [2*WordBits-1:0]   slot_data,
  input  logic [2*GrpBits-1:0]    slot_grp,
  input  logic [2*LineBits-1:0]   slot_line,
  input  logic [1:0]              slot_lose_vld,
  input  logic [2*GrpBits-1:0]    slot_lose_grp,
  input  logic                    eop_vld,
  input  logic [GrpBits-1:0]      eop_grp,

  output logic                    sum_vld,
  output logic [GrpBits-1:0]      sum_grp,
  output logic [MisBits-1:0]      sum_mismatch,
  output logic [HistDepth-2:0]    sum_eq,
  output logic                    sum_taint,

  input  logic                    rb_req,
  input  logic [CopyBits-1:0]     rb_copy,
  input  logic                    rb_half,
  input  logic [LineBits-1:0]     rb_line,
  input  logic [2:0]              rb_word,
  output logic                    rb_ack,
  output logic                    rb_busy,
  output logic [31:0]             rb_data
);

  localparam int WordCount = $clog2(WordBits + 1);

  // RESET
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // SCAN
  // The flow stitches the chains; scan_in is read only by them.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  // VALID PIPELINE
  logic [1:0] bi_vld_q;
  logic [1:0] s_vld_q;
  logic [1:0] cmp_vld_q;
  logic [1:0] m_vld_q;
  logic [1:0] bi_lose_vld_q;
  logic [1:0] s_lose_vld_q;
  logic [1:0] c_lose_vld_q;
  logic [1:0] m_lose_vld_q;
  logic       bi_eop_vld_q;
  logic       s_eop_vld_q;
  logic       c_eop_vld_q;
  logic       m_eop_vld_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      bi_vld_q      <= '0;
      s_vld_q       <= '0;
      cmp_vld_q     <= '0;
      m_vld_q       <= '0;
      bi_lose_vld_q <= '0;
      s_lose_vld_q  <= '0;
      c_lose_vld_q  <= '0;
      m_lose_vld_q  <= '0;
      bi_eop_vld_q  <= 1'b0;
      s_eop_vld_q   <= 1'b0;
      c_eop_vld_q   <= 1'b0;
      m_eop_vld_q   <= 1'b0;
    end else begin
      bi_vld_q      <= slot_vld;
      s_vld_q       <= bi_vld_q;
      cmp_vld_q     <= s_vld_q;
      m_vld_q       <= cmp_vld_q;
      bi_lose_vld_q <= slot_lose_vld;
      s_lose_vld_q  <= bi_lose_vld_q;
      c_lose_vld_q  <= s_lose_vld_q;
      m_lose_vld_q  <= c_lose_vld_q;
      bi_eop_vld_q  <= eop_vld;
      s_eop_vld_q   <= bi_eop_vld_q;
      c_eop_vld_q   <= s_eop_vld_q;
      m_eop_vld_q   <= c_eop_vld_q;
    end
  end

  // BI STAGE
  logic [1:0][WordBits-1:0] bi_data;
  logic [1:0][GrpBits-1:0]  bi_grp;
  logic [1:0][LineBits-1:0] bi_line;
  logic [1:0][GrpBits-1:0]  bi_lose_grp;
  logic [GrpBits-1:0]       bi_eop_grp_q;

  for (genvar h = 0; h < 2; h++) begin : gen_bi
    logic                bi_en;
    logic                bi_clk;
    logic [WordBits-1:0] bi_data_q;
    logic [GrpBits-1:0]  bi_grp_q;
    logic [LineBits-1:0] bi_line_q;
    logic [GrpBits-1:0]  bi_lose_grp_q;

    assign bi_en = slot_vld[h] | slot_lose_vld[h];

    lce_clock_gate u_gate (
      .clk_i     (clk),
      .en_i      (bi_en),
      .test_en_i (scan_en),
      .clk_o     (bi_clk)
    );

    always_ff @(posedge bi_clk) begin
      bi_data_q     <= slot_data[WordBits*h +: WordBits];
      bi_grp_q      <= slot_grp[GrpBits*h +: GrpBits];
      bi_line_q     <= slot_line[LineBits*h +: LineBits];
      bi_lose_grp_q <= slot_lose_grp[GrpBits*h +: GrpBits];
    end

    assign bi_data[h]     = bi_data_q;
    assign bi_grp[h]      = bi_grp_q;
    assign bi_line[h]     = bi_line_q;
    assign bi_lose_grp[h] = bi_lose_grp_q;
  end

  // The crossbar holds eop_grp between broadcasts, so it loads in every cycle.
  always_ff @(posedge clk) begin
    bi_eop_grp_q <= eop_grp;
  end

  // COPY INDEX
  logic [1:0][CopyBits-1:0] bi_phase;

  lce_bank_phase u_phase (
    .clk_i     (clk),
    .rst_ni    (rst_n_q),
    .scan_en_i (scan_en),
    .eop_vld_i (bi_eop_vld_q),
    .eop_grp_i (bi_eop_grp_q),
    .grp_i     (bi_grp),
    .phase_o   (bi_phase)
  );

  // READBACK
  logic [1:0]               rb_use;
  logic [Copies-1:0]        rb_copy_sel;
  logic [LineBits-1:0]      rb_use_line;
  logic [1:0][WordBits-1:0] prev_word;

  lce_bank_readback u_readback (
    .clk_i       (clk),
    .rst_ni      (rst_n_q),
    .scan_en_i   (scan_en),
    .req_i       (rb_req),
    .copy_i      (rb_copy),
    .half_i      (rb_half),
    .line_i      (rb_line),
    .word_i      (rb_word),
    .slot_vld_i  (bi_vld_q),
    .prev_word_i (prev_word),
    .use_o       (rb_use),
    .copy_sel_o  (rb_copy_sel),
    .line_o      (rb_use_line),
    .ack_o       (rb_ack),
    .busy_o      (rb_busy),
    .data_o      (rb_data)
  );

  // SHADOW COPIES AND COMPARE
  logic [1:0][GrpBits-1:0]   m_grp;
  logic [1:0][GrpBits-1:0]   c_grp;
  logic [1:0][WordCount-1:0] c_mismatch;
  logic [1:0][HistDepth-2:0] c_eq;

  for (genvar h = 0; h < 2; h++) begin : gen_half
    logic [Copies-1:0][WordBits-1:0]  rdata;
    logic [Copies-1:0]                prev_sel;
    logic [HistDepth-2:0][Copies-1:0] back_sel;
    logic [LineBits-1:0]              addr;

    assign addr = bi_vld_q[h] ? bi_line[h] : rb_use_line;

    for (genvar c = 0; c < Copies; c++) begin : gen_copy
      logic ce;
      logic we;

      // write current copy, read older ones
      assign ce = bi_vld_q[h] | (rb_use[h] & rb_copy_sel[c]);
      assign we = bi_vld_q[h] & (bi_phase[h] == CopyBits'(c));

      lce_sram_64x256 u_sram (
        .clk_i       (clk),
        .test_mode_i (test_mode),
        .ce_i        (ce),
        .we_i        (we),
        .addr_i      (addr),
        .wdata_i     (bi_data[h]),
        .rdata_o     (rdata[c])
      );

      assign prev_sel[c] = rb_use[h] ? rb_copy_sel[c]
                                     : (bi_phase[h] == CopyBits'((c + 1) % Copies));
      for (genvar k = 0; k < HistDepth - 1; k++) begin : gen_back
        assign back_sel[k][c] = (bi_phase[h] == CopyBits'((c + k + 2) % Copies));
      end
    end

    lce_bank_compare u_compare (
      .clk_i        (clk),
      .scan_en_i    (scan_en),
      .bi_vld_i     (bi_vld_q[h]),
      .s_vld_i      (s_vld_q[h]),
      .c_vld_i      (cmp_vld_q[h]),
      .bi_data_i    (bi_data[h]),
      .bi_grp_i     (bi_grp[h]),
      .prev_sel_i   (prev_sel),
      .back_sel_i   (back_sel),
      .rdata_i      (rdata),
      .prev_word_o  (prev_word[h]),
      .c_grp_o      (c_grp[h]),
      .c_mismatch_o (c_mismatch[h]),
      .c_eq_o       (c_eq[h]),
      .m_grp_o      (m_grp[h])
    );
  end

  // SIDE PIPELINE
  // Lose and broadcast groups follow their valids and need no enable.
  logic [1:0][GrpBits-1:0] s_lose_grp_q;
  logic [1:0][GrpBits-1:0] c_lose_grp_q;
  logic [1:0][GrpBits-1:0] m_lose_grp_q;
  logic [GrpBits-1:0]      s_eop_grp_q;
  logic [GrpBits-1:0]      c_eop_grp_q;
  logic [GrpBits-1:0]      m_eop_grp_q;

  always_ff @(posedge clk) begin
    s_lose_grp_q <= bi_lose_grp;
    c_lose_grp_q <= s_lose_grp_q;
    m_lose_grp_q <= c_lose_grp_q;
    s_eop_grp_q  <= bi_eop_grp_q;
    c_eop_grp_q  <= s_eop_grp_q;
    m_eop_grp_q  <= c_eop_grp_q;
  end

  // ACCUMULATORS
  lce_bank_accum u_accum (
    .clk_i             (clk),
    .rst_ni            (rst_n_q),
    .scan_en_i         (scan_en),
    .c_word_vld_i      (cmp_vld_q),
    .c_word_grp_i      (c_grp),
    .c_word_mismatch_i (c_mismatch),
    .c_word_eq_i       (c_eq),
    .c_lose_vld_i      (c_lose_vld_q),
    .c_lose_grp_i      (c_lose_grp_q),
    .c_eop_vld_i       (c_eop_vld_q),
    .c_eop_grp_i       (c_eop_grp_q),
    .m_word_vld_i      (m_vld_q),
    .m_word_grp_i      (m_grp),
    .m_lose_vld_i      (m_lose_vld_q),
    .m_lose_grp_i      (m_lose_grp_q),
    .m_eop_vld_i       (m_eop_vld_q),
    .m_eop_grp_i       (m_eop_grp_q),
    .sum_vld_o         (sum_vld),
    .sum_grp_o         (sum_grp),
    .sum_mismatch_o    (sum_mismatch),
    .sum_eq_o          (sum_eq),
    .sum_taint_o       (sum_taint)
  );

endmodule
