// Top of the loop convergence engine: ingress ports, crossbar, four shadow banks, controller and ring node.
module lce_top
  import lce_pkg::*;
(
  input  logic                  clk,
  input  logic                  ring_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [AllChains-1:0]  scan_in,
  output logic [AllChains-1:0]  scan_out,

  input  logic                  north0_vld,
  input  logic [WordBits-1:0]   north0_data,
  input  logic [GrpBits-1:0]    north0_grp,
  input  logic [RowBits-1:0]    north0_row,
  input  logic                  north0_eop,

  input  logic                  north1_vld,
  input  logic [WordBits-1:0]   north1_data,
  input  logic [GrpBits-1:0]    north1_grp,
  input  logic [RowBits-1:0]    north1_row,
  input  logic                  north1_eop,

  input  logic                  north2_vld,
  input  logic [WordBits-1:0]   north2_data,
  input  logic [GrpBits-1:0]    north2_grp,
  input  logic [RowBits-1:0]    north2_row,
  input  logic                  north2_eop,

  input  logic                  north3_vld,
  input  logic [WordBits-1:0]   north3_data,
  input  logic [GrpBits-1:0]    north3_grp,
  input  logic [RowBits-1:0]    north3_row,
  input  logic                  north3_eop,

  input  logic                  south0_vld,
  input  logic [WordBits-1:0]   south0_data,
  input  logic [GrpBits-1:0]    south0_grp,
  input  logic [RowBits-1:0]    south0_row,
  input  logic                  south0_eop,

  input  logic                  south1_vld,
  input  logic [WordBits-1:0]   south1_data,
  input  logic [GrpBits-1:0]    south1_grp,
  input  logic [RowBits-1:0]    south1_row,
  input  logic                  south1_eop,

  input  logic                  south2_vld,
  input  logic [WordBits-1:0]   south2_data,
  input  logic [GrpBits-1:0]    south2_grp,
  input  logic [RowBits-1:0]    south2_row,
  input  logic                  south2_eop,

  input  logic                  south3_vld,
  input  logic [WordBits-1:0]   south3_data,
  input  logic [GrpBits-1:0]    south3_grp,
  input  logic [RowBits-1:0]    south3_row,
  input  logic                  south3_eop,

  output logic                  seq_vld,
  output logic [15:0]           seq_data,   // {grp, decision, pass count}

  input  logic [7:0]            ring_in,
  output logic [7:0]            ring_out
);

  logic                                rst_core_n;
  logic                                rst_ring_n;
  logic [NumBanks:0]                   rst_part_n;     // bank b at [b], the crossbar at [NumBanks]
  logic                                ready_d;

  logic [NumPorts-1:0]                 pin_vld;
  logic [NumPorts-1:0]                 pin_eop;
  logic [NumPorts-1:0][WordBits-1:0]   pin_data;
  logic [NumPorts-1:0][GrpBits-1:0]    pin_grp;
  logic [NumPorts-1:0][RowBits-1:0]    pin_row;

  logic [NumPorts-1:0]                 p_vld;
  logic [NumPorts-1:0]                 p_eop;
  logic [NumPorts-1:0][WordBits-1:0]   p_data;
  logic [NumPorts-1:0][GrpBits-1:0]    p_grp;
  logic [NumPorts-1:0][RowBits-1:0]    p_row;

  logic [NumSlots-1:0]                 slot_vld;
  logic [NumSlots-1:0][WordBits-1:0]   slot_data;
  logic [NumSlots-1:0][GrpBits-1:0]    slot_grp;
  logic [NumSlots-1:0][LineBits-1:0]   slot_line;
  logic [NumSlots-1:0]                 slot_lose_vld;
  logic [NumSlots-1:0][GrpBits-1:0]    slot_lose_grp;
  logic                                eop_vld;
  logic [GrpBits-1:0]                  eop_grp;
  logic                                coll_vld;
  logic [2:0]                          coll_port;
  logic [2:0]                          coll_slot;
  logic [GrpBits-1:0]                  coll_grp;
  logic [2:0]                          coll_count;
  logic                                ovf_vld;
  logic                                spacing_err;

  logic [NumBanks-1:0]                 sum_vld;
  logic [NumBanks-1:0][GrpBits-1:0]    sum_grp;
  logic [NumBanks-1:0][MisBits-1:0]    sum_mismatch;
  logic [NumBanks-1:0][HistDepth-2:0]  sum_eq;
  logic [NumBanks-1:0]                 sum_taint;

  logic [NumBanks-1:0]                 rb_req;
  logic [NumBanks-1:0][1:0]            rb_copy;
  logic [NumBanks-1:0]                 rb_half;
  logic [NumBanks-1:0][LineBits-1:0]   rb_line;
  logic [NumBanks-1:0][2:0]            rb_word;
  logic [NumBanks-1:0]                 rb_ack;
  logic [NumBanks-1:0]                 rb_busy;
  logic [NumBanks-1:0][31:0]           rb_data;

  logic                                ring_req;
  ring_op_e                            ring_op;
  logic [15:0]                         ring_arg;
  logic                                core_ack;
  logic                                answer_busy;
  logic [39:0]                         answer_value;

  logic                                unused_scan_in;

  // RESET
  lce_reset_sync u_core_reset_sync (
    .clk_i  (clk),
    .rst_ni (rst_n),
    .rst_no (rst_core_n)
  );

  lce_reset_sync u_ring_reset_sync (
    .clk_i  (ring_clk),
    .rst_ni (rst_n),
    .rst_no (rst_ring_n)
  );

  // RESET PIPELINE
  // The core reset crosses the strip from the west end in two cycles. Each
  // partition has a register of its own, which placement can put halfway; the
  // synthesis script keeps the copies from being merged. All have the same
  // depth, so the banks and the crossbar leave reset in the same cycle.
  for (genvar i = 0; i <= NumBanks; i++) begin : g_rst_pipe
    logic rst_pipe_q;

    always_ff @(posedge clk) begin
      rst_pipe_q <= rst_core_n;
    end

    assign rst_part_n[i] = rst_pipe_q;
  end

  // P STAGE
  assign pin_vld  = {south3_vld, south2_vld, south1_vld, south0_vld,
                     north3_vld, north2_vld, north1_vld, north0_vld};
  assign pin_eop  = {south3_eop, south2_eop, south1_eop, south0_eop,
                     north3_eop, north2_eop, north1_eop, north0_eop};
  assign pin_data = {south3_data, south2_data, south1_data, south0_data,
                     north3_data, north2_data, north1_data, north0_data};
  assign pin_grp  = {south3_grp, south2_grp, south1_grp, south0_grp,
                     north3_grp, north2_grp, north1_grp, north0_grp};
  assign pin_row  = {south3_row, south2_row, south1_row, south0_row,
                     north3_row, north2_row, north1_row, north0_row};

  for (genvar p = 0; p < NumPorts; p++) begin : g_port
    lce_port_reg u_port_reg (
      .clk_i     (clk),
      .scan_en_i (scan_en),
      .ready_d_i (ready_d),
      .vld_i     (pin_vld[p]),
      .eop_i     (pin_eop[p]),
      .data_i    (pin_data[p]),
      .grp_i     (pin_grp[p]),
      .row_i     (pin_row[p]),
      .vld_o     (p_vld[p]),
      .eop_o     (p_eop[p]),
      .data_o    (p_data[p]),
      .grp_o     (p_grp[p]),
      .row_o     (p_row[p])
    );
  end

  // CROSSBAR
  lce_xbar u_xbar (
    .clk           (clk),
    .rst_n         (rst_part_n[NumBanks]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .north_vld     (p_vld[3:0]),
    .north_eop     (p_eop[3:0]),
    .north_data    (p_data[3:0]),
    .north_grp     (p_grp[3:0]),
    .north_row     (p_row[3:0]),
    .south_vld     (p_vld[7:4]),
    .south_eop     (p_eop[7:4]),
    .south_data    (p_data[7:4]),
    .south_grp     (p_grp[7:4]),
    .south_row     (p_row[7:4]),
    .slot_vld      (slot_vld),
    .slot_data     (slot_data),
    .slot_grp      (slot_grp),
    .slot_line     (slot_line),
    .slot_lose_vld (slot_lose_vld),
    .slot_lose_grp (slot_lose_grp),
    .eop_vld       (eop_vld),
    .eop_grp       (eop_grp),
    .coll_vld      (coll_vld),
    .coll_port     (coll_port),
    .coll_slot     (coll_slot),
    .coll_grp      (coll_grp),
    .coll_count    (coll_count),
    .ovf_vld       (ovf_vld),
    .spacing_err   (spacing_err)
  );

  // SHADOW BANKS
  // Bank b takes slots 2b and 2b + 1 as its halves 0 and 1.
  lce_bank u_bank0 (
    .clk           (clk),
    .rst_n         (rst_part_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .slot_vld      (slot_vld[1:0]),
    .slot_data     (slot_data[1:0]),
    .slot_grp      (slot_grp[1:0]),
    .slot_line     (slot_line[1:0]),
    .slot_lose_vld (slot_lose_vld[1:0]),
    .slot_lose_grp (slot_lose_grp[1:0]),
    .eop_vld       (eop_vld),
    .eop_grp       (eop_grp),
    .sum_vld       (sum_vld[0]),
    .sum_grp       (sum_grp[0]),
    .sum_mismatch  (sum_mismatch[0]),
    .sum_eq        (sum_eq[0]),
    .sum_taint     (sum_taint[0]),
    .rb_req        (rb_req[0]),
    .rb_copy       (rb_copy[0]),
    .rb_half       (rb_half[0]),
    .rb_line       (rb_line[0]),
    .rb_word       (rb_word[0]),
    .rb_ack        (rb_ack[0]),
    .rb_busy       (rb_busy[0]),
    .rb_data       (rb_data[0])
  );

  lce_bank u_bank1 (
    .clk           (clk),
    .rst_n         (rst_part_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .slot_vld      (slot_vld[3:2]),
    .slot_data     (slot_data[3:2]),
    .slot_grp      (slot_grp[3:2]),
    .slot_line     (slot_line[3:2]),
    .slot_lose_vld (slot_lose_vld[3:2]),
    .slot_lose_grp (slot_lose_grp[3:2]),
    .eop_vld       (eop_vld),
    .eop_grp       (eop_grp),
    .sum_vld       (sum_vld[1]),
    .sum_grp       (sum_grp[1]),
    .sum_mismatch  (sum_mismatch[1]),
    .sum_eq        (sum_eq[1]),
    .sum_taint     (sum_taint[1]),
    .rb_req        (rb_req[1]),
    .rb_copy       (rb_copy[1]),
    .rb_half       (rb_half[1]),
    .rb_line       (rb_line[1]),
    .rb_word       (rb_word[1]),
    .rb_ack        (rb_ack[1]),
    .rb_busy       (rb_busy[1]),
    .rb_data       (rb_data[1])
  );

  lce_bank u_bank2 (
    .clk           (clk),
    .rst_n         (rst_part_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32]),
    .slot_vld      (slot_vld[5:4]),
    .slot_data     (slot_data[5:4]),
    .slot_grp      (slot_grp[5:4]),
    .slot_line     (slot_line[5:4]),
    .slot_lose_vld (slot_lose_vld[5:4]),
    .slot_lose_grp (slot_lose_grp[5:4]),
    .eop_vld       (eop_vld),
    .eop_grp       (eop_grp),
    .sum_vld       (sum_vld[2]),
    .sum_grp       (sum_grp[2]),
    .sum_mismatch  (sum_mismatch[2]),
    .sum_eq        (sum_eq[2]),
    .sum_taint     (sum_taint[2]),
    .rb_req        (rb_req[2]),
    .rb_copy       (rb_copy[2]),
    .rb_half       (rb_half[2]),
    .rb_line       (rb_line[2]),
    .rb_word       (rb_word[2]),
    .rb_ack        (rb_ack[2]),
    .rb_busy       (rb_busy[2]),
    .rb_data       (rb_data[2])
  );

  lce_bank u_bank3 (
    .clk           (clk),
    .rst_n         (rst_part_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[47:40]),
    .scan_out      (scan_out[47:40]),
    .slot_vld      (slot_vld[7:6]),
    .slot_data     (slot_data[7:6]),
    .slot_grp      (slot_grp[7:6]),
    .slot_line     (slot_line[7:6]),
    .slot_lose_vld (slot_lose_vld[7:6]),
    .slot_lose_grp (slot_lose_grp[7:6]),
    .eop_vld       (eop_vld),
    .eop_grp       (eop_grp),
    .sum_vld       (sum_vld[3]),
    .sum_grp       (sum_grp[3]),
    .sum_mismatch  (sum_mismatch[3]),
    .sum_eq        (sum_eq[3]),
    .sum_taint     (sum_taint[3]),
    .rb_req        (rb_req[3]),
    .rb_copy       (rb_copy[3]),
    .rb_half       (rb_half[3]),
    .rb_line       (rb_line[3]),
    .rb_word       (rb_word[3]),
    .rb_ack        (rb_ack[3]),
    .rb_busy       (rb_busy[3]),
    .rb_data       (rb_data[3])
  );

  // CONTROLLER
  lce_ctrl u_ctrl (
    .clk_i          (clk),
    .rst_ni         (rst_core_n),
    .scan_en_i      (scan_en),
    .test_mode_i    (test_mode),
    .eop_vld_i      (eop_vld),
    .eop_grp_i      (eop_grp),
    .coll_vld_i     (coll_vld),
    .coll_port_i    (coll_port),
    .coll_slot_i    (coll_slot),
    .coll_grp_i     (coll_grp),
    .coll_count_i   (coll_count),
    .ovf_vld_i      (ovf_vld),
    .spacing_err_i  (spacing_err),
    .sum_vld_i      (sum_vld),
    .sum_grp_i      (sum_grp),
    .sum_mismatch_i (sum_mismatch),
    .sum_eq_i       (sum_eq),
    .sum_taint_i    (sum_taint),
    .rb_req_o       (rb_req),
    .rb_copy_o      (rb_copy),
    .rb_half_o      (rb_half),
    .rb_line_o      (rb_line),
    .rb_word_o      (rb_word),
    .rb_ack_i       (rb_ack),
    .rb_busy_i      (rb_busy),
    .rb_data_i      (rb_data),
    .req_i          (ring_req),
    .op_i           (ring_op),
    .arg_i          (ring_arg),
    .ack_o          (core_ack),
    .answer_busy_o  (answer_busy),
    .answer_value_o (answer_value),
    .ready_d_o      (ready_d),
    .seq_vld_o      (seq_vld),
    .seq_data_o     (seq_data)
  );

  // RING NODE
  lce_ring_node u_ring_node (
    .clk_i          (ring_clk),
    .rst_ni         (rst_ring_n),
    .scan_en_i      (scan_en),
    .ring_in_i      (ring_in),
    .ring_out_o     (ring_out),
    .req_o          (ring_req),
    .op_o           (ring_op),
    .arg_o          (ring_arg),
    .ack_i          (core_ack),
    .answer_busy_i  (answer_busy),
    .answer_value_i (answer_value)
  );

  // SCAN
  // The top's own chains are stitched by the flow.
  assign scan_out[TopChains-1:0] = '0;
  assign unused_scan_in          = ^scan_in[TopChains-1:0];

endmodule
