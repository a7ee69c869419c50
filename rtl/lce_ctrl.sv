// Convergence controller: group table, end-of-pass decision and ring commands.
module lce_ctrl
  import lce_pkg::*;
(
  input  logic                                   clk_i,
  input  logic                                   rst_ni,
  input  logic                                   scan_en_i,
  input  logic                                   test_mode_i,

  // crossbar, XO stage
  input  logic                                   eop_vld_i,
  input  logic [GrpBits-1:0]                     eop_grp_i,
  input  logic                                   coll_vld_i,
  input  logic [2:0]                             coll_port_i,
  input  logic [2:0]                             coll_slot_i,
  input  logic [GrpBits-1:0]                     coll_grp_i,
  input  logic [2:0]                             coll_count_i,
  input  logic                                   ovf_vld_i,
  input  logic                                   spacing_err_i,

  // banks, A stage
  input  logic [NumBanks-1:0]                    sum_vld_i,
  input  logic [NumBanks-1:0][GrpBits-1:0]       sum_grp_i,
  input  logic [NumBanks-1:0][MisBits-1:0]       sum_mismatch_i,
  input  logic [NumBanks-1:0][HistDepth-2:0]     sum_eq_i,
  input  logic [NumBanks-1:0]                    sum_taint_i,

  // banks, readback
  output logic [NumBanks-1:0]                    rb_req_o,
  output logic [NumBanks-1:0][1:0]               rb_copy_o,
  output logic [NumBanks-1:0]                    rb_half_o,
  output logic [NumBanks-1:0][LineBits-1:0]      rb_line_o,
  output logic [NumBanks-1:0][2:0]               rb_word_o,
  input  logic [NumBanks-1:0]                    rb_ack_i,
  input  logic [NumBanks-1:0]                    rb_busy_i,
  input  logic [NumBanks-1:0][31:0]              rb_data_i,

  // ring node
  input  logic                                   req_i,
  input  ring_op_e                               op_i,
  input  logic [15:0]                            arg_i,
  output logic                                   ack_o,
  output logic                                   answer_busy_o,
  output logic [39:0]                            answer_value_o,

  // ports
  output logic                                   ready_d_o,        // next value of ready
  output logic                                   seq_vld_o,
  output logic [15:0]                            seq_data_o
);

  localparam int DelayStages = 6;       // XO in cycle 3 to the table address in cycle 9

  logic [DelayStages-1:0]              delay_vld_q;
  logic [DelayStages-1:0][GrpBits-1:0] delay_grp;
  logic                                eop_rd;

  logic [NumBanks-1:0][MisBits-1:0]    pipe_mismatch;
  logic [NumBanks-1:0][HistDepth-2:0]  pipe_eq;
  logic [NumBanks-1:0]                 pipe_taint;

  logic [NumBanks-1:0]                 bank_zero;
  logic [HistDepth-2:0]                eq_all;
  logic                                taint_any;

  logic                                d_vld_q;
  logic                                d_clk;
  logic [GrpBits-1:0]                  d_grp_q;
  logic [NumBanks-1:0][MisBits-1:0]    d_mismatch_q;    // as the banks sent them
  logic [NumBanks-1:0]                 d_zero_q;
  logic [HistDepth-2:0]                d_eq_q;
  logic                                d_taint_q;

  logic [MisBits+1:0]                  mismatch_total;
  logic [MisBits-1:0]                  mismatch_sat;
  logic                                mismatch_zero;

  logic                                ovf;
  logic                                pending_hit;
  decision_e                           decision;
  logic [33:0]                         decide_entry;
  logic [5:0]                          port_count;
  logic [7:0]                          log_count;
  logic                                decide_taint;
  logic                                cause_eq3;

  logic                                seq_vld_q;
  logic                                q_clk;
  logic [15:0]                         seq_data_q;
  logic                                q_taint_q;
  logic                                q_eq3_q;
  logic [7:0]                          q_count_q;
  logic [MisBits-1:0]                  q_mismatch_q;
  logic                                log_wr;
  logic [3:0]                          log_next;
  logic [3:0]                          log_index;
  logic [35:0]                         log_entry;

  logic                                sweep_on_q;
  logic                                sweep_last_q;
  logic                                sweep_clk;
  logic [7:0]                          sweep_addr_q;
  logic                                ready_q;

  logic                                limit_wr;
  logic [GrpBits-1:0]                  limit_grp;
  logic [7:0]                          limit_value;
  logic                                pending_load;
  logic                                pending_vld_q;
  logic                                pending_vld_d;
  logic                                pending_clk;
  logic [GrpBits-1:0]                  pending_grp_q;
  logic [7:0]                          pending_limit_q;
  logic                                free;
  logic                                drain_rd;
  logic                                drain_wr;
  logic                                drain_rd_q;
  logic                                drain_got_q;
  logic                                drain_clk;
  logic [25:0]                         drain_entry_q;   // {state, mismatch, count}

  logic                                entry_req;
  logic [GrpBits-1:0]                  entry_grp;
  logic                                entry_rd;
  logic                                entry_rd_q;
  logic [5:0]                          entry_wait_q;
  logic                                entry_busy;
  logic                                entry_done;
  logic                                entry_pending;
  logic [33:0]                         entry_data;

  logic [39:0]                         status;
  logic                                status_clear;

  logic                                table_ce;
  logic                                table_we;
  logic [7:0]                          table_addr;
  logic [33:0]                         table_wdata;
  logic [33:0]                         table_rdata;

  // END-OF-PASS DELAY LINE
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      delay_vld_q <= '0;
    end else begin
      delay_vld_q <= {delay_vld_q[DelayStages-2:0], eop_vld_i};
    end
  end

  for (genvar i = 0; i < DelayStages; i++) begin : g_delay
    logic               stage_en;
    logic [GrpBits-1:0] stage_grp;
    logic               grp_clk;
    logic [GrpBits-1:0] grp_q;

    if (i == 0) begin : g_first
      assign stage_en  = eop_vld_i;
      assign stage_grp = eop_grp_i;
    end else begin : g_next
      assign stage_en  = delay_vld_q[i-1];
      assign stage_grp = delay_grp[i-1];
    end

    lce_clock_gate u_grp_gate (
      .clk_i     (clk_i),
      .en_i      (stage_en),
      .test_en_i (scan_en_i),
      .clk_o     (grp_clk)
    );

    always_ff @(posedge grp_clk) begin
      grp_q <= stage_grp;
    end

    assign delay_grp[i] = grp_q;
  end

  assign eop_rd = delay_vld_q[DelayStages-1];

  // SUMMARY PIPELINE
  // The banks' summaries cross up to 900 um of strip to the controller, so
  // each bank's set gets a register of its own in cycle 9 that placement can
  // put halfway. Gated by the bank's own valid, which arrives with it.
  for (genvar b = 0; b < NumBanks; b++) begin : g_sum_pipe
    logic                 pipe_clk;
    logic [MisBits-1:0]   sum_pipe_mismatch_q;
    logic [HistDepth-2:0] sum_pipe_eq_q;
    logic                 sum_pipe_taint_q;

    lce_clock_gate u_pipe_gate (
      .clk_i     (clk_i),
      .en_i      (sum_vld_i[b]),
      .test_en_i (scan_en_i),
      .clk_o     (pipe_clk)
    );

    always_ff @(posedge pipe_clk) begin
      sum_pipe_mismatch_q <= sum_mismatch_i[b];
      sum_pipe_eq_q       <= sum_eq_i[b];
      sum_pipe_taint_q    <= sum_taint_i[b];
    end

    assign pipe_mismatch[b] = sum_pipe_mismatch_q;
    assign pipe_eq[b]       = sum_pipe_eq_q;
    assign pipe_taint[b]    = sum_pipe_taint_q;
  end

  // SUMMARY FLAGS
  // Only the zero test of each bank is formed before the D edge; the sum
  // waits for cycle 10.
  always_comb begin
    eq_all = '1;
    for (int b = 0; b < NumBanks; b++) begin
      eq_all       = eq_all & pipe_eq[b];
      bank_zero[b] = (pipe_mismatch[b] == '0);
    end
  end

  assign taint_any = |pipe_taint;

  // D STAGE
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      d_vld_q <= 1'b0;
    end else begin
      d_vld_q <= eop_rd;
    end
  end

  lce_clock_gate u_d_gate (
    .clk_i     (clk_i),
    .en_i      (eop_rd),
    .test_en_i (scan_en_i),
    .clk_o     (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_grp_q      <= delay_grp[DelayStages-1];
    d_mismatch_q <= pipe_mismatch;
    d_zero_q     <= bank_zero;
    d_eq_q       <= eq_all;
    d_taint_q    <= taint_any;
  end

  // SUMMARY MERGE
  // In cycle 10, beside the table read. The sum goes only to the new entry and
  // the log; the decision takes the zero test of each bank.
  always_comb begin
    mismatch_total = '0;
    for (int b = 0; b < NumBanks; b++) begin
      mismatch_total = mismatch_total + {2'b00, d_mismatch_q[b]};
    end
  end

  assign mismatch_sat  = (mismatch_total[MisBits+1:MisBits] != 2'b00) ? '1 : mismatch_total[MisBits-1:0];
  assign mismatch_zero = &d_zero_q;

  // DECISION
  assign pending_hit = pending_vld_q & (pending_grp_q == d_grp_q);

  lce_ctrl_decide u_decide (
    .entry_i         (table_rdata),
    .pending_hit_i   (pending_hit),
    .pending_limit_i (pending_limit_q),
    .mismatch_i      (mismatch_sat),
    .zero_i          (mismatch_zero),
    .eq_i            (d_eq_q),
    .sum_taint_i     (d_taint_q),
    .ovf_i           (ovf),
    .decision_o      (decision),
    .entry_o         (decide_entry),
    .port_count_o    (port_count),
    .log_count_o     (log_count),
    .taint_o         (decide_taint),
    .cause_eq3_o     (cause_eq3)
  );

  // Q STAGE
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      seq_vld_q <= 1'b0;
    end else begin
      seq_vld_q <= d_vld_q;
    end
  end

  lce_clock_gate u_q_gate (
    .clk_i     (clk_i),
    .en_i      (d_vld_q | ~rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (q_clk)
  );

  always_ff @(posedge q_clk) begin
    if (!rst_ni) begin
      seq_data_q <= '0;
    end else begin
      seq_data_q <= {d_grp_q, decision, port_count};
    end
  end

  // Log fields. The mismatch sum is taken here so that it loads only the table
  // and this register in cycle 10, not the sixteen log entries.
  always_ff @(posedge q_clk) begin
    q_taint_q    <= decide_taint;
    q_eq3_q      <= cause_eq3;
    q_count_q    <= log_count;
    q_mismatch_q <= mismatch_sat;
  end

  assign seq_vld_o  = seq_vld_q;
  assign seq_data_o = seq_data_q;

  // OSCILLATION LOG
  // Written on edge 12 from the Q stage.
  assign log_wr = seq_vld_q & seq_data_q[7];

  lce_ctrl_log u_log (
    .clk_i     (clk_i),
    .rst_ni    (rst_ni),
    .scan_en_i (scan_en_i),
    .wr_i      (log_wr),
    .entry_i   ({q_taint_q, seq_data_q[6] | q_eq3_q, seq_data_q[6] | ~q_eq3_q,
                  q_mismatch_q, q_count_q, seq_data_q[15:8]}),
    .rd_index_i (log_index),
    .rd_entry_o (log_entry),
    .next_o     (log_next)
  );

  // STATUS
  lce_ctrl_status u_status (
    .clk_i         (clk_i),
    .rst_ni        (rst_ni),
    .scan_en_i     (scan_en_i),
    .coll_vld_i    (coll_vld_i),
    .coll_port_i   (coll_port_i),
    .coll_slot_i   (coll_slot_i),
    .coll_grp_i    (coll_grp_i),
    .coll_count_i  (coll_count_i),
    .ovf_vld_i     (ovf_vld_i),
    .spacing_err_i (spacing_err_i),
    .ready_i       (ready_q),
    .log_next_i    (log_next),
    .clear_i       (status_clear),
    .ovf_o         (ovf),
    .status_o      (status)
  );

  // SWEEP AND READY
  // The sweep starts one cycle after the reset ends and writes entries 0 to 255
  // on edges 3 to 258, counted from the first edge that samples rst_n high.
  // ready rises on edge 258, so a word captured on edge 259 is the first taken.
  // The last write is flagged a cycle ahead, so that ready's next value, which
  // crosses the strip to the ports' copies, starts at registers.
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      sweep_on_q   <= 1'b0;
      sweep_last_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      sweep_on_q   <= ~ready_q & ~sweep_last_q;
      sweep_last_q <= sweep_on_q & (sweep_addr_q == 8'(SweepCycles - 2));
      ready_q      <= ready_q | sweep_last_q;
    end
  end

  lce_clock_gate u_sweep_gate (
    .clk_i     (clk_i),
    .en_i      (sweep_on_q | ~rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (!rst_ni) begin
      sweep_addr_q <= '0;
    end else begin
      sweep_addr_q <= sweep_addr_q + 8'd1;
    end
  end

  // The ports keep copies of ready beside them, loaded from its next value, so
  // that the wire across the strip has a cycle of its own and starts at
  // registers. The reset stays out of it, since the core reset would cross
  // the strip in the same cycle: ready_q and sweep_last_q are reset, so the
  // next value is low from the second cycle of a reset on and the copies
  // fall one cycle after ready (lce_port_reg gives the cycles).
  assign ready_d_o = ready_q | sweep_last_q;

  // PENDING LIMIT
  assign pending_load  = limit_wr & ~pending_vld_q;
  assign pending_vld_d = pending_load | (pending_vld_q & ~(d_vld_q & pending_hit) & ~drain_wr);

  lce_clock_gate u_pending_gate (
    .clk_i     (clk_i),
    .en_i      (pending_load),
    .test_en_i (scan_en_i),
    .clk_o     (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_grp_q   <= limit_grp;
    pending_limit_q <= (limit_value == 8'd0) ? 8'd1 : limit_value;
  end

  // DRAIN
  // The read and the write of a drain are separate free cycles. A decision of the
  // pending group frees the register and so drops a drain that has read already.
  assign free     = ~eop_rd & ~d_vld_q & ~sweep_on_q;
  assign drain_rd = free & pending_vld_q & ~drain_got_q & ~drain_rd_q;
  assign drain_wr = free & pending_vld_q & drain_got_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      pending_vld_q <= 1'b0;
      drain_rd_q    <= 1'b0;
      drain_got_q   <= 1'b0;
    end else begin
      pending_vld_q <= pending_vld_d;
      drain_rd_q    <= drain_rd;
      drain_got_q   <= pending_vld_d & ~drain_wr & (drain_got_q | drain_rd_q);
    end
  end

  lce_clock_gate u_drain_gate (
    .clk_i     (clk_i),
    .en_i      (drain_rd_q),
    .test_en_i (scan_en_i),
    .clk_o     (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_entry_q <= {table_rdata[33:16], table_rdata[7:0]};
  end

  // ENTRY READ
  // Tries every cycle for BusyBound cycles and then answers busy.
  assign entry_rd      = free & ~drain_rd & ~drain_wr & entry_req & ~entry_rd_q;
  assign entry_busy    = entry_req & ~entry_rd & ~entry_rd_q & (entry_wait_q == 6'(BusyBound - 1));
  assign entry_done    = entry_rd_q | entry_busy;
  assign entry_pending = pending_vld_q & (pending_grp_q == entry_grp);
  assign entry_data    = {table_rdata[33:16], entry_pending ? pending_limit_q : table_rdata[15:8], table_rdata[7:0]};

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      entry_rd_q   <= 1'b0;
      entry_wait_q <= '0;
    end else begin
      entry_rd_q   <= entry_rd;
      entry_wait_q <= (entry_req & ~entry_rd & ~entry_rd_q) ? entry_wait_q + 6'd1 : 6'd0;
    end
  end

  // GROUP TABLE
  always_comb begin
    table_ce = 1'b1;
    table_we = 1'b0;
    if (eop_rd) begin
      table_addr = delay_grp[DelayStages-1];
    end else if (d_vld_q) begin
      table_addr = d_grp_q;
      table_we   = 1'b1;
    end else if (sweep_on_q) begin
      table_addr = sweep_addr_q;
      table_we   = 1'b1;
    end else if (drain_rd | drain_wr) begin
      table_addr = pending_grp_q;
      table_we   = drain_wr;
    end else begin
      table_addr = entry_grp;
      table_ce   = entry_rd;
    end
  end

  always_comb begin
    if (d_vld_q) begin
      table_wdata = decide_entry;
    end else if (sweep_on_q) begin
      table_wdata = {2'd0, 16'd0, DefaultLimit, 8'd0};
    end else begin
      table_wdata = {drain_entry_q[25:8], pending_limit_q, drain_entry_q[7:0]};
    end
  end

  lce_sram_256x34 u_table (
    .clk_i       (clk_i),
    .test_mode_i (test_mode_i),
    .ce_i        (table_ce),
    .we_i        (table_we),
    .addr_i      (table_addr),
    .wdata_i     (table_wdata),
    .rdata_o     (table_rdata)
  );

  // RING COMMANDS
  lce_ctrl_cmd u_cmd (
    .clk_i          (clk_i),
    .rst_ni         (rst_ni),
    .scan_en_i      (scan_en_i),
    .req_i          (req_i),
    .op_i           (op_i),
    .arg_i          (arg_i),
    .ack_o          (ack_o),
    .answer_busy_o  (answer_busy_o),
    .answer_value_o (answer_value_o),
    .limit_wr_o     (limit_wr),
    .limit_grp_o    (limit_grp),
    .limit_value_o  (limit_value),
    .limit_busy_i   (pending_vld_q),
    .entry_req_o    (entry_req),
    .entry_grp_o    (entry_grp),
    .entry_done_i   (entry_done),
    .entry_busy_i   (entry_busy),
    .entry_data_i   (entry_data),
    .log_index_o    (log_index),
    .log_entry_i    (log_entry),
    .status_i       (status),
    .status_clear_o (status_clear),
    .rb_req_o       (rb_req_o),
    .rb_copy_o      (rb_copy_o),
    .rb_half_o      (rb_half_o),
    .rb_line_o      (rb_line_o),
    .rb_word_o      (rb_word_o),
    .rb_ack_i       (rb_ack_i),
    .rb_busy_i      (rb_busy_i),
    .rb_data_i      (rb_data_i)
  );

  // ALIGNMENT
  // The four summaries must leave the banks with the broadcast delayed to
  // cycle 8. Checked from the first reset on: a power-up state may start
  // with the synchroniser released and the pipelines full of noise.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar b = 0; b < NumBanks; b++) begin : g_align
    sum_aligned : assert property (@(posedge clk_i) disable iff (!rst_ni || !reset_seen)
      (sum_vld_i[b] == delay_vld_q[DelayStages-2]) &&
      (!sum_vld_i[b] || (sum_grp_i[b] == delay_grp[DelayStages-2])));
  end

endmodule
