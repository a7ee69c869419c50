// P stage of one ingress port: the word under the pins, taken only when ready.
module lce_port_reg
  import lce_pkg::*;
(
  input  logic                clk_i,
  input  logic                scan_en_i,
  input  logic                ready_d_i,    // the controller's next ready
  input  logic                vld_i,
  input  logic                eop_i,
  input  logic [WordBits-1:0] data_i,
  input  logic [GrpBits-1:0]  grp_i,
  input  logic [RowBits-1:0]  row_i,
  output logic                vld_o,
  output logic                eop_o,
  output logic [WordBits-1:0] data_o,
  output logic [GrpBits-1:0]  grp_o,
  output logic [RowBits-1:0]  row_o
);

  logic                ready_q;
  logic                vld_q;
  logic                eop_q;
  logic                word_clk;
  logic [WordBits-1:0] data_q;
  logic [GrpBits-1:0]  grp_q;
  logic [RowBits-1:0]  row_q;

  // READY
  // A copy of the controller's ready, equal to it in every cycle. The controller
  // sits at the west end, up to 900 um away, so the copy takes the wire in a
  // cycle of its own; the synthesis script keeps the copies from being merged.
  always_ff @(posedge clk_i) begin
    ready_q <= ready_d_i;
  end

  // VALID AND MARK
  // ready is low through reset, so these empty without a reset of their own.
  always_ff @(posedge clk_i) begin
    vld_q <= vld_i & ready_q;
    eop_q <= eop_i & vld_i & ready_q;
  end

  // WORD
  lce_clock_gate u_word_gate (
    .clk_i     (clk_i),
    .en_i      (vld_i),
    .test_en_i (scan_en_i),
    .clk_o     (word_clk)
  );

  always_ff @(posedge word_clk) begin
    data_q <= data_i;
    grp_q  <= grp_i;
    row_q  <= row_i;
  end

  assign vld_o  = vld_q;
  assign eop_o  = eop_q;
  assign data_o = data_q;
  assign grp_o  = grp_q;
  assign row_o  = row_q;

endmodule
