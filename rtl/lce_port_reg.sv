// P stage of one ingress port: the word under the pins, taken only when ready.
module lce_port_reg
  import lce_pkg::*;
(
  input  logic                clk_i,
  input  logic                scan_en_i,
  input  logic                ready_d_i,    // the controller's next ready, not reset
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
  // A copy of the controller's ready, loaded from its next value. The
  // controller sits at the west end, up to 900 um away, so the copy takes the
  // wire in a cycle of its own, from registers to this D input; the synthesis
  // script keeps the copies from being merged.
  //
  // Neither the copy nor its next value takes the core reset, which would
  // cross the strip in the same cycle. Edges counted from the first at which
  // the core reset synchroniser's first stage samples rst_n low as edge 0:
  //   edge 2  the controller resets ready and sweep_last_q, so ready's next
  //           value is low from here on; the copy loads the value from before
  //           the reset, 1 when ready was 1;
  //   edge 3  the copy loads the low next value.
  // The copy equals ready in every cycle but the one between edges 2 and 3:
  // ready loads its next value on every edge but a reset edge, and on every
  // reset edge after edge 2 that value is already low. So the copy stays low
  // through the reset and the sweep and rises with ready when the sweep ends
  // (Interface and function, R20).
  //
  // A word captured on edge 3 therefore enters vld_q, which the controller's
  // ready would have refused. The partitions' reset drops it: the reset
  // pipeline in lce_top lowers the crossbar's rst_n on edge 2 and the
  // crossbar's own register its reset on edge 3, so the crossbar's XI valid
  // clears on edge 4, when this word would enter it. The words captured on
  // edges 1 and 2, which ready still admits, are cleared on edge 4 too, at the
  // banks' BI stage and at XO. No word captured on edge 1 or later writes a
  // shadow line or reaches the controller's end-of-pass line, which is reset
  // from edge 2.
  always_ff @(posedge clk_i) begin
    ready_q <= ready_d_i;
  end

  // VALID AND MARK
  // ready's copy is low through reset, so these empty without a reset of their
  // own.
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
