// Control ring node on ring_clk: forwards frames, takes addressed commands and answers fetches.
module lce_ring_node
  import lce_pkg::*;
(
  input  logic        clk_i,         // ring_clk
  input  logic        rst_ni,        // synchronised to ring_clk
  input  logic        scan_en_i,
  input  logic [7:0]  ring_in_i,
  output logic [7:0]  ring_out_o,

  // core side, held while the request is high
  output logic        req_o,
  output ring_op_e    op_o,
  output logic [15:0] arg_o,         // {first payload, second payload}
  input  logic        ack_i,
  input  logic        answer_busy_i, // held while the acknowledge is high
  input  logic [39:0] answer_value_i
);

  // Symbols after the header, by op, three bits each
  localparam logic [23:0] FrameLeft = {
    3'd0,   // spare
    3'd6,   // fetch
    3'd2,   // shadow readback
    3'd0,   // read status
    3'd1,   // read log
    3'd1,   // read entry
    3'd2,   // write limit
    3'd0    // none
  };

  logic            ack_sync;
  logic            in_flight;
  logic            head;
  ring_op_e        head_op;
  logic [3:0]      head_hop;
  logic            head_hit;
  logic            payload;
  logic            last;
  logic            accept_cmd;
  logic            accept_spare;
  logic            fetch_out;
  logic            capture;

  logic [7:0]      out_q;
  logic [7:0]      out_d;
  logic [2:0]      left_q;
  logic [2:0]      left_d;
  ring_op_e        frame_op_q;
  logic            frame_hit_q;
  logic            take_q;
  logic            req_q;
  ring_op_e        cmd_op_q;
  logic            arg_clk;
  logic [15:0]     arg_q;
  logic [1:0]      answer_code_q;
  logic            answer_clk;
  logic [39:0]     answer_value_q;
  logic [7:0][7:0] fetch_bytes;

  // ACKNOWLEDGE
  lce_sync #(
    .Width (1)
  ) u_ack_sync (
    .clk_i  (clk_i),
    .rst_ni (rst_ni),
    .d_i    (ack_i),
    .q_o    (ack_sync)
  );

  // A command is in flight until its acknowledge has fallen again.
  assign in_flight = req_q | ack_sync;

  // PARSER
  assign head     = (left_q == 3'd0) & ring_in_i[7];
  assign head_op  = ring_op_e'(ring_in_i[6:4]);
  assign head_hop = ring_in_i[3:0];
  assign head_hit = head & (head_hop == 4'd0);
  assign payload  = (left_q != 3'd0);
  assign last     = (left_q == 3'd1);

  assign accept_cmd   = head_hit & ~in_flight & (head_op != OpNone) & (head_op != OpFetch) & (head_op != OpSpare);
  assign accept_spare = head_hit & ~in_flight & (head_op == OpSpare);

  assign left_d = head ? FrameLeft[3*head_op +: 3] : (payload ? left_q - 3'd1 : 3'd0);

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      left_q <= '0;
      take_q <= 1'b0;
    end else begin
      left_q <= left_d;
      take_q <= (accept_cmd & (head_op != OpRdStat)) | (take_q & ~last);
    end
  end

  always_ff @(posedge clk_i) begin
    if (head) begin
      frame_op_q  <= head_op;
      frame_hit_q <= head_hit;
    end
  end

  // FORWARDING
  // Every header loses one hop; the payload of an addressed fetch carries the answer.
  assign fetch_bytes = {8'd0, 6'd0, answer_code_q, answer_value_q[7:0], answer_value_q[15:8],
                        answer_value_q[23:16], answer_value_q[31:24], answer_value_q[39:32], 8'd0};
  assign fetch_out   = payload & frame_hit_q & (frame_op_q == OpFetch);

  always_comb begin
    if (head) begin
      out_d = {1'b1, head_op, head_hop - 4'd1};
    end else if (fetch_out) begin
      out_d = fetch_bytes[left_q];
    end else begin
      out_d = ring_in_i;
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      out_q <= '0;
    end else begin
      out_q <= out_d;
    end
  end

  assign ring_out_o = out_q;

  // COMMAND
  always_ff @(posedge clk_i) begin
    if (accept_cmd) begin
      cmd_op_q <= head_op;
    end
  end

  lce_clock_gate u_arg_gate (
    .clk_i     (clk_i),
    .en_i      (take_q & payload),
    .test_en_i (scan_en_i),
    .clk_o     (arg_clk)
  );

  always_ff @(posedge arg_clk) begin
    arg_q <= {arg_q[7:0], ring_in_i};
  end

  // The answer waits while a fetch's payload is leaving, so that one fetch sees one answer. In
  // the header cycle of an addressed fetch it is taken: the answer registers load on that edge
  // and all six payload symbols read the new answer, so back-to-back fetches still take it.
  assign capture = req_q & ack_sync & ~fetch_out;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      req_q <= 1'b0;
    end else begin
      req_q <= (accept_cmd & (head_op == OpRdStat)) | (take_q & last) | (req_q & ~capture);
    end
  end

  assign req_o = req_q;
  assign op_o  = cmd_op_q;
  assign arg_o = arg_q;

  // ANSWER
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      answer_code_q <= RspEmpty[1:0];
    end else if (accept_cmd) begin
      answer_code_q <= RspEmpty[1:0];
    end else if (accept_spare) begin
      answer_code_q <= RspReject[1:0];
    end else if (capture) begin
      answer_code_q <= answer_busy_i ? RspBusy[1:0] : RspDone[1:0];
    end
  end

  lce_clock_gate u_answer_gate (
    .clk_i     (clk_i),
    .en_i      (accept_cmd | accept_spare | capture | ~rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!rst_ni) begin
      answer_value_q <= '0;
    end else begin
      answer_value_q <= capture ? answer_value_i : 40'd0;
    end
  end

endmodule
