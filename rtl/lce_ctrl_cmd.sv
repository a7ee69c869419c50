// Core side of the ring handshake: takes a command, executes it and holds the answer.
//
// Stages, as the cycle in which each register holds its value, counted from
// the cycle s in which the synchronised request starts the command (start):
//   s+1  op_q, arg_q, run_q; each bank's start copy rb_start_q
//   s+2  each bank's copy of the op and argument and its rb_taken_q
//   s+3  a readback's rb_req and fields at the bank, one cycle
//   f    finish: s+1 for a limit write, status or log read; for an entry
//        read, the cycle in which the table's data arrives or the busy
//        bound ends; a+1 for a readback whose bank answers in cycle a, when
//        the registered answer set holds that answer
//   f+1  ack_q and the answer register
// Latency from start to ack_q: 2 cycles for a limit write, status or log
// read; a - s + 2 for a readback, 8 when the bank's first cycle is idle.
module lce_ctrl_cmd
  import lce_pkg::*;
(
  input  logic                              clk_i,
  input  logic                              rst_ni,
  input  logic                              scan_en_i,

  // ring node, held while the request is high
  input  logic                              req_i,
  input  ring_op_e                          op_i,
  input  logic [15:0]                       arg_i,           // {first payload, second payload}
  output logic                              ack_o,
  output logic                              answer_busy_o,   // held while the acknowledge is high
  output logic [39:0]                       answer_value_o,

  // pending limit write
  output logic                              limit_wr_o,
  output logic [GrpBits-1:0]                limit_grp_o,
  output logic [7:0]                        limit_value_o,
  input  logic                              limit_busy_i,

  // group entry read
  output logic                              entry_req_o,
  output logic [GrpBits-1:0]                entry_grp_o,
  input  logic                              entry_done_i,
  input  logic                              entry_busy_i,
  input  logic [33:0]                       entry_data_i,

  // log and status
  output logic [3:0]                        log_index_o,
  input  logic [35:0]                       log_entry_i,
  input  logic [39:0]                       status_i,
  output logic                              status_clear_o,

  // shadow readback, one register set per bank
  output logic [NumBanks-1:0]               rb_req_o,
  output logic [NumBanks-1:0][1:0]          rb_copy_o,
  output logic [NumBanks-1:0]               rb_half_o,
  output logic [NumBanks-1:0][LineBits-1:0] rb_line_o,
  output logic [NumBanks-1:0][2:0]          rb_word_o,
  input  logic [NumBanks-1:0]               rb_ack_i,
  input  logic [NumBanks-1:0]               rb_busy_i,
  input  logic [NumBanks-1:0][31:0]         rb_data_i
);

  logic                       req_sync;
  logic                       start;
  logic                       run_q;
  logic                       ack_q;
  logic                       cmd_clk;
  ring_op_e                   op_q;
  logic [15:0]                arg_q;
  logic                       op_limit;
  logic                       op_entry;
  logic                       op_log;
  logic                       op_status;
  logic                       op_readback;
  logic [1:0]                 rb_bank;
  logic [NumBanks-1:0]        rb_load;
  logic [NumBanks-1:0]        rb_req;
  logic                       rb_done;
  logic [NumBanks-1:0]        rb_ack_q;
  logic [NumBanks-1:0]        rb_busy_q;
  logic [NumBanks-1:0][31:0]  rb_data_q;
  logic                       finish;
  logic                       busy;
  logic [39:0]                value;
  logic                       answer_clk;
  logic                       answer_busy_q;
  logic [39:0]                answer_value_q;

  // REQUEST
  lce_sync #(
    .Width (1)
  ) u_req_sync (
    .clk_i  (clk_i),
    .rst_ni (rst_ni),
    .d_i    (req_i),
    .q_o    (req_sync)
  );

  assign start = req_sync & ~run_q & ~ack_q;

  // COMMAND COPY
  // Taken once the request is synchronised; the ring holds the fields until then.
  lce_clock_gate u_cmd_gate (
    .clk_i     (clk_i),
    .en_i      (start),
    .test_en_i (scan_en_i),
    .clk_o     (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    op_q  <= op_i;
    arg_q <= arg_i;
  end

  assign op_limit    = (op_q == OpWrLimit);
  assign op_entry    = (op_q == OpRdEntry);
  assign op_log      = (op_q == OpRdLog);
  assign op_status   = (op_q == OpRdStat);
  assign op_readback = (op_q == OpRdBack);

  // SEQUENCE
  assign rb_bank = arg_q[15:14];
  assign rb_done = rb_ack_q[rb_bank];
  assign finish  = run_q & (op_entry    ? entry_done_i :
                            op_readback ? rb_done    : 1'b1);

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      run_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      run_q <= start | (run_q & ~finish);
      ack_q <= finish | (ack_q & req_sync);
    end
  end

  // REQUESTS TO THE CONTROLLER AND BANKS
  assign limit_wr_o     = run_q & op_limit;
  assign limit_grp_o    = arg_q[15:8];
  assign limit_value_o  = arg_q[7:0];
  assign entry_req_o    = run_q & op_entry;
  assign entry_grp_o    = arg_q[7:0];
  assign log_index_o    = arg_q[3:0];
  assign status_clear_o = run_q & op_status;

  // READBACK REGISTERS
  // Each bank's request and fields start at flip-flops that can sit beside the
  // bank, and every link into them from the controller ends at a D input with
  // a full cycle, so that no enable crosses the strip into a clock gate that
  // the tree builder clones beside the bank:
  //   s+1  rb_start_q, the bank's copy of start, the only one that crosses;
  //   s+2  rb_op_q and rb_arg_q from op_i and arg_i, their gate enabled by
  //        rb_start_q; rb_taken_q marks the copy as new;
  //   s+3  req_q and the fields, decoded from the copy and rb_taken_q.
  // op_i and arg_i still hold in cycle s+1: the ring node changes them only
  // when it accepts a new command, which waits until its request has fallen
  // and the acknowledge has fallen again in the ring domain (Interface and
  // function, section 6, R29), and ack_q rises at s+2 at the earliest. The
  // copy is taken for every command, as op_q is. The synthesis script keeps
  // the start and taken copies apart. The fields hold until the bank's next
  // readback.
  for (genvar b = 0; b < NumBanks; b++) begin : g_readback
    logic                rb_start_q;
    logic                rb_arg_clk;
    ring_op_e            rb_op_q;
    logic [13:0]         rb_arg_q;          // {bank, copy, half, word, line}
    logic                rb_taken_q;
    logic                rb_clk;
    logic                req_q;
    logic [1:0]          copy_q;
    logic                half_q;
    logic [LineBits-1:0] line_q;
    logic [2:0]          word_q;

    // start is low from the second cycle of a reset on, rb_start_q from the
    // third and rb_taken_q from the fourth, and req_q is reset, so none of
    // the copies needs a reset of its own.
    always_ff @(posedge clk_i) begin
      rb_start_q <= start;
      rb_taken_q <= rb_start_q;
    end

    lce_clock_gate u_rb_arg_gate (
      .clk_i     (clk_i),
      .en_i      (rb_start_q),
      .test_en_i (scan_en_i),
      .clk_o     (rb_arg_clk)
    );

    always_ff @(posedge rb_arg_clk) begin
      rb_op_q  <= op_i;
      rb_arg_q <= {arg_i[15:8], arg_i[LineBits-1:0]};
    end

    assign rb_load[b] = rb_taken_q & (rb_op_q == OpRdBack) & (rb_arg_q[13:12] == 2'(b));

    always_ff @(posedge clk_i) begin
      if (!rst_ni) begin
        req_q <= 1'b0;
      end else begin
        req_q <= rb_load[b];
      end
    end

    lce_clock_gate u_rb_gate (
      .clk_i     (clk_i),
      .en_i      (rb_load[b]),
      .test_en_i (scan_en_i),
      .clk_o     (rb_clk)
    );

    always_ff @(posedge rb_clk) begin
      copy_q <= rb_arg_q[11:10];
      half_q <= rb_arg_q[9];
      word_q <= rb_arg_q[8:6];
      line_q <= rb_arg_q[LineBits-1:0];
    end

    assign rb_req[b]    = req_q;
    assign rb_copy_o[b] = copy_q;
    assign rb_half_o[b] = half_q;
    assign rb_word_o[b] = word_q;
    assign rb_line_o[b] = line_q;
  end

  assign rb_req_o = rb_req;

  // READBACK ANSWERS
  // Each bank's rb_ack, rb_busy and rb_data are registered as they arrive,
  // one set per bank in the controller, before the bank select and finish:
  // the wire from the far bank has the cycle to itself and ends at D inputs,
  // with no clock gate, since a gate's enable from the bank would cross the
  // strip again. The three keep their alignment, so each set holds its bank's
  // answer in the cycle after that bank's rb_ack. No reset: the bank holds
  // rb_ack low from two cycles after the controller's reset until its next
  // request, so rb_ack_q is low until then too; finish reads it only while
  // run_q is high, which is three cycles after the reset ends at the
  // earliest. rb_busy_q and rb_data_q are read only with it.
  always_ff @(posedge clk_i) begin
    rb_ack_q  <= rb_ack_i;
    rb_busy_q <= rb_busy_i;
    rb_data_q <= rb_data_i;
  end

  // ANSWER
  assign busy  = (op_limit & limit_busy_i)
               | (op_entry & entry_busy_i)
               | (op_readback & rb_busy_q[rb_bank]);

  assign value = ({40{op_entry}}    & {6'd0, entry_data_i})
               | ({40{op_log}}      & {4'd0, log_entry_i})
               | ({40{op_status}}   & status_i)
               | ({40{op_readback}} & {8'd0, rb_data_q[rb_bank]});

  lce_clock_gate u_answer_gate (
    .clk_i     (clk_i),
    .en_i      (finish),
    .test_en_i (scan_en_i),
    .clk_o     (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_busy_q  <= busy;
    answer_value_q <= busy ? 40'd0 : value;
  end

  assign ack_o       = ack_q;
  assign answer_busy_o  = answer_busy_q;
  assign answer_value_o = answer_value_q;

endmodule
