// One half's S, C and M stages: holds the new word beside the SRAM read, counts changed bits
// (the count is summed at C and registered by the accumulators) and checks equality.
module lce_bank_compare
  import lce_pkg::*;
#(
  localparam int SliceBits  = 16,
  localparam int Slices     = WordBits / SliceBits,
  localparam int SliceCount = $clog2(SliceBits + 1),
  localparam int WordCount  = $clog2(WordBits + 1)
) (
  input  logic                             clk_i,
  input  logic                             scan_en_i,
  input  logic                             bi_vld_i,
  input  logic                             s_vld_i,
  input  logic                             c_vld_i,
  input  logic [WordBits-1:0]              bi_data_i,
  input  logic [GrpBits-1:0]               bi_grp_i,
  input  logic [Copies-1:0]                prev_sel_i,    // one-hot, previous pass or readback copy
  input  logic [HistDepth-2:0][Copies-1:0] back_sel_i,    // one-hot, pass - 2 and pass - 3
  input  logic [Copies-1:0][WordBits-1:0]  rdata_i,       // S
  output logic [WordBits-1:0]              prev_word_o,   // S
  output logic [GrpBits-1:0]               c_grp_o,
  output logic [WordCount-1:0]             c_mismatch_o,  // C, combinational
  output logic [HistDepth-2:0]             c_eq_o,
  output logic [GrpBits-1:0]               m_grp_o
);

  function automatic logic [SliceCount-1:0] count_slice(logic [SliceBits-1:0] bits);
    logic [1:0] pair_count [8];
    logic [2:0] quad_count [4];
    logic [3:0] oct_count  [2];
    for (int i = 0; i < 8; i++) begin
      pair_count[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quad_count[i] = {1'b0, pair_count[2*i]} + {1'b0, pair_count[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      oct_count[i] = {1'b0, quad_count[2*i]} + {1'b0, quad_count[2*i+1]};
    end
    return {1'b0, oct_count[0]} + {1'b0, oct_count[1]};
  endfunction

  // S STAGE
  logic                             s_clk;
  logic [WordBits-1:0]              s_data_q;
  logic [GrpBits-1:0]               s_grp_q;
  logic [HistDepth-2:0][Copies-1:0] s_back_sel_q;
  logic [Copies-1:0]                s_prev_sel_q;

  lce_clock_gate u_s_gate (
    .clk_i     (clk_i),
    .en_i      (bi_vld_i),
    .test_en_i (scan_en_i),
    .clk_o     (s_clk)
  );

  always_ff @(posedge s_clk) begin
    s_data_q     <= bi_data_i;
    s_grp_q      <= bi_grp_i;
    s_back_sel_q <= back_sel_i;
  end

  // Loaded in every cycle, because a readback in an idle cycle steers it too.
  always_ff @(posedge clk_i) begin
    s_prev_sel_q <= prev_sel_i;
  end

  // COPY SELECT
  logic [HistDepth-2:0][WordBits-1:0] back_word;

  always_comb begin
    prev_word_o = '0;
    for (int c = 0; c < Copies; c++) begin
      prev_word_o |= {WordBits{s_prev_sel_q[c]}} & rdata_i[c];
    end
  end

  for (genvar k = 0; k < HistDepth - 1; k++) begin : gen_back
    logic [WordBits-1:0] word;

    always_comb begin
      word = '0;
      for (int c = 0; c < Copies; c++) begin
        word |= {WordBits{s_back_sel_q[k][c]}} & rdata_i[c];
      end
    end

    assign back_word[k] = word;
  end

  // COMPARE
  logic [WordBits-1:0]                    diff;
  logic [Slices-1:0][SliceCount-1:0]      count_d;
  logic [HistDepth-2:0]                   eq_d;

  assign diff = s_data_q ^ prev_word_o;

  for (genvar i = 0; i < Slices; i++) begin : gen_slice
    assign count_d[i] = count_slice(diff[SliceBits*i +: SliceBits]);
  end

  for (genvar k = 0; k < HistDepth - 1; k++) begin : gen_eq
    assign eq_d[k] = (s_data_q == back_word[k]);
  end

  // C STAGE
  logic                               c_clk;
  logic [Slices-1:0][SliceCount-1:0]  c_count_q;
  logic [HistDepth-2:0]               c_eq_q;
  logic [GrpBits-1:0]                 c_grp_q;

  lce_clock_gate u_c_gate (
    .clk_i     (clk_i),
    .en_i      (s_vld_i),
    .test_en_i (scan_en_i),
    .clk_o     (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_count_q <= count_d;
    c_eq_q   <= eq_d;
    c_grp_q  <= s_grp_q;
  end


  // SUM
  logic [7:0][SliceCount:0]   sum2;
  logic [3:0][SliceCount+1:0] sum4;
  logic [1:0][SliceCount+2:0] sum8;
  logic [WordCount-1:0]       mismatch_d;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      sum2[i] = {1'b0, c_count_q[2*i]} + {1'b0, c_count_q[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      sum4[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum8[i] = {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
    end
    mismatch_d = {1'b0, sum8[0]} + {1'b0, sum8[1]};
  end

  assign c_grp_o      = c_grp_q;
  assign c_mismatch_o = mismatch_d;
  assign c_eq_o       = c_eq_q;

  // M STAGE
  // The accumulators register the merged counts themselves; only the group
  // goes on here.
  logic                 m_clk;
  logic [GrpBits-1:0]   m_grp_q;

  lce_clock_gate u_m_gate (
    .clk_i     (clk_i),
    .en_i      (c_vld_i),
    .test_en_i (scan_en_i),
    .clk_o     (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_grp_q <= c_grp_q;
  end

  assign m_grp_o = m_grp_q;

endmodule
