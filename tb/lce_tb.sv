// Self-checking top-level bench of lce_top against the reference model.
`timescale 1ns/1ps
module lce_tb;

  import lce_pkg::*;
  import lce_model_pkg::*;
  import lce_tb_traffic_pkg::*;

  // TIMING
  localparam real RingPeriodNs = 10.0;
  localparam real RingPhaseNs  = 3.7;         // not a multiple of the core period
  localparam real ResetLowNs   = 40.0;        // four ring periods, the shortest reset
  localparam real WatchdogNs   = 200000.0;

  // RING HOST
  localparam int FetchDelay = 3;              // ring cycles from a command to its first fetch
  localparam int Settle     = 4;              // ring cycles for the handshake to fall idle
  localparam int MaxFetches = 24;
  localparam int FrameLen [8] = '{0, 2, 1, 1, 0, 2, 6, 0};

  // ANSWER CHECKS
  localparam int ExpEither = 0;
  localparam int ExpDone   = 1;
  localparam int ExpBusy   = 2;
  localparam int ExpReject = 3;

  localparam int WinNone     = 0;
  localparam int WinStatus   = 1;
  localparam int WinLog      = 2;
  localparam int WinEntry    = 3;
  localparam int WinReadback = 4;

  // CLOCKS AND RESET
  real  period_ns = 1.111;
  real  high_ns;
  real  core_t0 = 0.0;                        // falling edge that opens cycle 0
  real  last_rise = 0.0;
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n    = 1'b0;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    period_ns = real'(period_ps) / 1000.0;
    high_ns   = real'(period_ps / 2) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(RingPhaseNs);
    forever begin
      ring_clk = 1'b1;
      #(RingPeriodNs / 2.0);
      ring_clk = 1'b0;
      #(RingPeriodNs / 2.0);
    end
  end

  always @(posedge clk) last_rise = $realtime;

  // DEVICE UNDER TEST
  logic                port_vld  [NumPorts];
  logic [WordBits-1:0] port_data [NumPorts];
  logic [GrpBits-1:0]  port_grp  [NumPorts];
  logic [RowBits-1:0]  port_row  [NumPorts];
  logic                port_eop  [NumPorts];
  logic                seq_vld;
  logic [15:0]         seq_data;
  logic [7:0]          ring_in = 8'h00;
  logic                test_mode = 1'b0;    // raised by the readback run alone (R4)
  logic [7:0]          ring_out;
  logic [AllChains-1:0] scan_out;

  initial begin
    for (int p = 0; p < NumPorts; p++) begin
      port_vld[p]  = 1'b0;
      port_data[p] = '0;
      port_grp[p]  = '0;
      port_row[p]  = '0;
      port_eop[p]  = 1'b0;
    end
  end

  lce_top dut (
    .clk         (clk),
    .ring_clk    (ring_clk),
    .rst_n       (rst_n),
    .north0_vld  (port_vld[0]),
    .north0_data (port_data[0]),
    .north0_grp  (port_grp[0]),
    .north0_row  (port_row[0]),
    .north0_eop  (port_eop[0]),
    .north1_vld  (port_vld[1]),
    .north1_data (port_data[1]),
    .north1_grp  (port_grp[1]),
    .north1_row  (port_row[1]),
    .north1_eop  (port_eop[1]),
    .north2_vld  (port_vld[2]),
    .north2_data (port_data[2]),
    .north2_grp  (port_grp[2]),
    .north2_row  (port_row[2]),
    .north2_eop  (port_eop[2]),
    .north3_vld  (port_vld[3]),
    .north3_data (port_data[3]),
    .north3_grp  (port_grp[3]),
    .north3_row  (port_row[3]),
    .north3_eop  (port_eop[3]),
    .south0_vld  (port_vld[4]),
    .south0_data (port_data[4]),
    .south0_grp  (port_grp[4]),
    .south0_row  (port_row[4]),
    .south0_eop  (port_eop[4]),
    .south1_vld  (port_vld[5]),
    .south1_data (port_data[5]),
    .south1_grp  (port_grp[5]),
    .south1_row  (port_row[5]),
    .south1_eop  (port_eop[5]),
    .south2_vld  (port_vld[6]),
    .south2_data (port_data[6]),
    .south2_grp  (port_grp[6]),
    .south2_row  (port_row[6]),
    .south2_eop  (port_eop[6]),
    .south3_vld  (port_vld[7]),
    .south3_data (port_data[7]),
    .south3_grp  (port_grp[7]),
    .south3_row  (port_row[7]),
    .south3_eop  (port_eop[7]),
    .seq_vld     (seq_vld),
    .seq_data    (seq_data),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     ({AllChains{1'b0}}),
    .scan_out    (scan_out)
  );

  // BENCH STATE
  lce_model   model;
  lce_traffic traffic;
  lce_sweep   sweep;
  lce_rng     rng;
  string      test_name = "workload";
  int         seed = 1;
  int         errors = 0;
  int         core_cycle = 0;
  event       cycle_done;

  port_word_t script      [longint];
  bit         script_mark [int];
  bit         idle_noise = 1'b1;

  int decision_total = 0;
  int worst_latency  = 0;
  int last_group     = -1;
  int decision_count [NumGroups];
  int decision_code  [NumGroups];
  int decision_cycle [NumGroups];
  int decision_pass  [NumGroups];
  int decision_shown [NumGroups];             // code on seq_data, even when it was wrong
  int decision_history  [NumGroups][$];
  int marks_seen = 0;
  int last_mark_cycle = -100;
  int mark_gap_max = 0;

  initial begin
    foreach (decision_count[g]) begin
      decision_count[g] = 0;
      decision_code[g]  = -1;
      decision_cycle[g] = -1;
      decision_pass[g]  = 0;
      decision_shown[g] = -1;
    end
  end

  function automatic void fail(string rule, string text);
    errors++;
    if (errors <= 40) $display("BENCH FAIL %s: %s (cycle %0d, %0t)", rule, text, core_cycle, $realtime);
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s: %s", $realtime, test_name, text);
  endfunction

  function automatic real rise_of(int cycle);
    return core_t0 + real'(cycle) * period_ns + (period_ns - high_ns);
  endfunction

  // First core cycle whose capturing edge is at or after time t.
  function automatic int cycle_at(real t);
    int m = $rtoi((t - core_t0 - (period_ns - high_ns)) / period_ns);
    if (m < 0) m = 0;
    while (rise_of(m) < t) m++;
    while (m > 0 && rise_of(m - 1) >= t) m--;
    return m;
  endfunction

  // CORE DRIVER
  function automatic port_word_t make_word(int g, int slot, int line, logic [WordBits-1:0] data, bit eop);
    return lce_words::make(g, slot, line, data, eop);
  endfunction

  function automatic void put(int c, int port, port_word_t w);
    if (c <= core_cycle - 1) fail("bench", $sformatf("word scheduled for past cycle %0d", c));
    script[longint'(c) * NumPorts + port] = w;
    if (w.vld && w.eop) script_mark[c] = 1'b1;
  endfunction

  function automatic void build_cycle(ref port_words_t w);
    logic [7:0] slot_taken = '0;
    logic [7:0] port_taken = '0;
    for (int p = 0; p < NumPorts; p++) begin
      longint key = longint'(core_cycle) * NumPorts + p;
      w[p] = '0;
      if (idle_noise) begin
        w[p].eop  = rng.chance(30);
        w[p].grp  = rng.below(256);
        w[p].row  = rng.below(512);
        w[p].data = rng.chance(10) ? rng.word() : '0;
      end
      if (script.exists(key)) begin
        w[p] = script[key];
        script.delete(key);
        port_taken[p] = 1'b1;
        if (w[p].vld) slot_taken[slot_of(w[p].row)] = 1'b1;
      end
    end
    if (script_mark.exists(core_cycle)) begin
      traffic.note_mark(core_cycle);
      script_mark.delete(core_cycle);
    end
    traffic.fill_cycle(core_cycle, slot_taken, port_taken, script_mark.exists(core_cycle + 1), w);
    sweep.fill_cycle(core_cycle, slot_taken, port_taken, w);
  endfunction

  function automatic void drive(port_words_t w);
    bit marked = 1'b0;
    for (int p = 0; p < NumPorts; p++) begin
      port_vld[p]  = w[p].vld;
      port_data[p] = w[p].data;
      port_grp[p]  = w[p].grp;
      port_row[p]  = w[p].row;
      port_eop[p]  = w[p].eop;
      if (w[p].vld && w[p].eop) marked = 1'b1;
    end
    if (marked && model.ready()) begin
      if (last_mark_cycle >= 0 && core_cycle - last_mark_cycle > mark_gap_max) mark_gap_max = core_cycle - last_mark_cycle;
      last_mark_cycle = core_cycle;
      marks_seen++;
    end
  endfunction

  function automatic void check_seq(seq_expect_t e);
    int d = int'(seq_data[7:6]);
    int took;
    bit bad = 1'b0;
    if (e.dont_care) begin
      if (e.vld) model.resolve(0);
      return;
    end
    if (seq_vld !== e.vld) begin
      bad = 1'b1;
      if (e.vld) fail(e.rule, $sformatf("no decision for group %0d at latency %0d", e.grp, e.latency));
      else fail("R10", $sformatf("decision %h with no end of pass", seq_data));
    end else if (e.vld) begin
      bad = 1'b1;
      if (seq_data[15:8] !== e.data[15:8])
        fail(e.rule, $sformatf("decision for group %0d, expected group %0d", seq_data[15:8], e.grp));
      else if (!e.allowed[d])
        fail("R22", $sformatf("group %0d decision %0d, allowed %b", e.grp, d, e.allowed));
      else if (seq_data[5:0] !== e.data[5:0])
        fail("R22", $sformatf("group %0d pass count %0d, expected %0d", e.grp, seq_data[5:0], e.data[5:0]));
      else bad = 1'b0;
    end else if (seq_data !== e.data) begin
      bad = 1'b1;
      fail("section 2", $sformatf("seq_data %h while seq_vld is low, expected to hold %h", seq_data, e.data));
    end
    if (!e.vld) begin
      if (bad) model.hold = seq_data;
      return;
    end

    took = -1;
    if (!bad) took = d;
    else for (int i = 3; i >= 0; i--) if (e.allowed[i]) took = i;
    model.resolve(took);
    if (bad && seq_vld === 1'b1) model.hold = seq_data;
    decision_count[e.grp]++;
    decision_code[e.grp]  = took;
    decision_cycle[e.grp] = core_cycle;
    decision_pass[e.grp]  = int'(e.data[5:0]);
    decision_shown[e.grp] = (seq_vld === 1'b1) ? d : -1;
    decision_history[e.grp].push_back(took);
    decision_total++;
    last_group = e.grp;
    if (e.latency > worst_latency) worst_latency = e.latency;
    traffic.decision_seen(e.grp);
  endfunction

  // Answers that the ring may report for the command in flight.
  int      window_kind = WinNone;
  int      window_args [5];
  answer_t window_set [$];

  function automatic answer_t window_answer();
    case (window_kind)
      WinStatus:   return model.status_answer();
      WinLog:      return model.log_answer(window_args[0]);
      WinEntry:    return model.entry_answer(window_args[0]);
      default:     return model.readback_answer(window_args[0], window_args[1], window_args[2], window_args[3], window_args[4]);
    endcase
  endfunction

  function automatic void sample_window();
    answer_t a;
    if (window_kind == WinNone) return;
    a = window_answer();
    if (window_set.size() == 0 || window_set[$] != a) window_set.push_back(a);
  endfunction

  initial begin : core_driver
    port_words_t w;
    seq_expect_t e;
    @(negedge clk);
    core_t0 = $realtime;
    forever begin
      build_cycle(w);
      drive(w);
      e = model.step(rst_n, w);
      check_seq(e);
      sample_window();
      core_cycle++;
      ->cycle_done;
      if (errors >= 40) finish_run();
      @(negedge clk);
    end
  end

  task automatic wait_cycles(int n);
    repeat (n) @(cycle_done);
  endtask

  task automatic wait_until(int c);
    while (core_cycle < c) @(cycle_done);
  endtask

  task automatic wait_dec(int g, int prior, string rule, int timeout = 200);
    int limit = core_cycle + timeout;
    while (decision_count[g] <= prior && core_cycle < limit) @(cycle_done);
    if (decision_count[g] <= prior) fail(rule, $sformatf("no decision for group %0d within %0d cycles", g, timeout));
  endtask

  task automatic wait_quiet(int timeout);
    int limit = core_cycle + timeout;
    while ((!traffic.quiet() || model.flight.size() > 0) && core_cycle < limit) @(cycle_done);
    if (!traffic.quiet()) fail("R5", "traffic groups still wait for decisions");
    wait_cycles(12);
  endtask

  function automatic void expect_kind(int g, int kind, string rule, string text);
    if (decision_code[g] != kind)
      fail(rule, $sformatf("%s: group %0d decided %0d, expected %0d", text, g, decision_code[g], kind));
  endfunction

  // SCRIPTED PASSES
  typedef struct {
    int         grp;
    int         line;
    logic [7:0] slots;
    int         seed;
  } pass_t;

  function automatic logic [WordBits-1:0] pass_data(int seed, int g, int slot);
    return lce_words::hash(seed, g * NumSlots + slot);
  endfunction

  // One word per slot of the mask, on consecutive ports from first_port; the
  // last word carries the mark.
  function automatic void put_pass(int c, pass_t p, int first_port);
    int port = first_port;
    int last = -1;
    for (int s = 0; s < NumSlots; s++) begin
      if (!p.slots[s]) continue;
      put(c, port % NumPorts, make_word(p.grp, s, p.line, pass_data(p.seed, p.grp, s), 1'b0));
      last = port % NumPorts;
      port++;
    end
    script[longint'(c) * NumPorts + last].eop = 1'b1;
    script_mark[c] = 1'b1;
  endfunction

  function automatic pass_t make_pass(int g, int line, logic [7:0] slots, int seed);
    pass_t p;
    p.grp   = g;
    p.line  = line;
    p.slots = slots;
    p.seed  = seed;
    return p;
  endfunction

  // Passes of distinct groups, marks two cycles apart; waits for every decision.
  task automatic run_batch(pass_t passes [$]);
    int prior [$];
    int c0 = core_cycle + 2;
    foreach (passes[i]) begin
      prior.push_back(decision_count[passes[i].grp]);
      put_pass(c0 + 2 * i, passes[i], (3 * i) % NumPorts);
    end
    foreach (passes[i]) wait_dec(passes[i].grp, prior[i], "R5", 60 + 2 * passes.size());
  endtask

  task automatic run_pass(pass_t p);
    pass_t one [$];
    one.push_back(p);
    run_batch(one);
  endtask

  // RESET
  task automatic first_half();
    real since = $realtime - last_rise;
    if (since < 0.05 || since > high_ns - 0.05) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic pulse_reset(real low_ns);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    #(low_ns);
    first_half();
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int limit = core_cycle + 400;
    while (!model.ready() && core_cycle < limit) @(cycle_done);
    if (!model.ready()) fail("bench", "no release seen");
    wait_cycles(4);
  endtask

  // The shortest reset of R1, so that the random and all-ones starts of gate simulation and
  // mutants begin from it.
  task automatic power_up();
    rst_n = 1'b0;
    #(ResetLowNs);
    first_half();
    rst_n = 1'b1;
    wait_ready();
  endtask

  // RING HOST AND NODE MODEL
  logic [7:0] ring_tx [$];
  int         ring_cycle = 0;
  event       ring_done;
  int         node_left = 0;
  bit         node_mine = 1'b0;
  int         node_index = 0;
  logic [7:0] node_expect = 8'h00;
  bit         node_replaced = 1'b0;
  int         node_replaced_index = 0;
  logic [7:0] fetch_symbols [6];
  int         fetch_seq = 0;
  int         ring_low_run = 0;
  int         ring_high_run = 100;
  int         ring_last_low_run = 0;
  bit         ring_reset_seen = 1'b0;

  function automatic logic [7:0] header(int op, int hop);
    return {1'b1, op[2:0], hop[3:0]};
  endfunction

  function automatic void ring_check();
    bit strict_zero;
    bit loose;
    if (!rst_n) begin
      ring_low_run++;
      ring_high_run = 0;
    end else begin
      if (ring_high_run == 0) ring_last_low_run = ring_low_run;
      ring_high_run++;
      ring_low_run = 0;
    end
    strict_zero = (!rst_n && ring_low_run >= 4) || (rst_n && ring_high_run <= 1 && ring_last_low_run >= 4);
    loose = !rst_n || ring_high_run <= 4;
    if (strict_zero) ring_reset_seen = 1'b1;
    if (!ring_reset_seen) return;
    if (strict_zero) begin
      if (ring_out !== 8'h00) fail("R3", $sformatf("ring_out %h while the ring domain is in reset", ring_out));
      node_left     = 0;
      node_replaced = 1'b0;
      node_expect   = 8'h00;
      return;
    end
    if (loose && ring_out === 8'h00) begin
      node_replaced = 1'b0;
      return;
    end
    if (node_replaced) begin
      fetch_symbols[node_replaced_index] = ring_out;
      if (node_replaced_index == 5) fetch_seq++;
    end else if (ring_out !== node_expect) begin
      fail("R28", $sformatf("ring_out %h, expected %h", ring_out, node_expect));
    end
  endfunction

  function automatic void ring_parse(logic [7:0] sym);
    node_replaced = 1'b0;
    if (node_left == 0) begin
      if (sym[7]) begin
        node_expect = {1'b1, sym[6:4], sym[3:0] - 4'd1};
        node_left   = FrameLen[sym[6:4]];
        node_mine   = sym[6:4] == OpFetch && sym[3:0] == 4'd0;
        node_index  = 0;
      end else begin
        node_expect = sym;
      end
    end else begin
      node_expect = sym;
      if (node_mine) begin
        node_replaced       = 1'b1;
        node_replaced_index = node_index;
      end
      node_index++;
      node_left--;
    end
  endfunction

  initial begin : ring_driver
    logic [7:0] sym;
    forever begin
      @(negedge ring_clk);
      ring_check();
      sym = (ring_tx.size() > 0) ? ring_tx.pop_front() : 8'h00;
      ring_in = sym;
      ring_parse(sym);
      ring_cycle++;
      ->ring_done;
    end
  end

  task automatic ring_wait(int n);
    repeat (n) @(ring_done);
  endtask

  function automatic bit window_match(logic [39:0] value);
    foreach (window_set[i]) begin
      if (((value ^ window_set[i].value) & window_set[i].known) == '0) return 1'b1;
    end
    return 1'b0;
  endfunction

  // One process serves every ring request of the tests, so that its tasks are
  // expanded once.
  localparam int ReqCommand = 0;
  localparam int ReqFetch   = 1;
  localparam int ReqPush    = 2;

  int          request_seq = 0;
  int          answer_seq  = 0;
  int          request_type;
  int          request_op;
  logic [7:0]  request_symbols [$];
  int          request_window;
  int          request_args [5];
  int          request_expect;
  string       request_rule;
  int          request_fetches;
  logic [7:0]  answer_code;
  logic [39:0] answer_value;

  task automatic ring_request(int kind_of_request);
    request_type = kind_of_request;
    request_seq++;
    wait (answer_seq == request_seq);
  endtask

  task automatic ring_command(int op, logic [7:0] payload [$], int kind, int a0, int a1, int a2,
                              int a3, int a4, int expect_code, string rule, int max_fetches,
                              output logic [7:0] code, output logic [39:0] value);
    request_op      = op;
    request_symbols = payload;
    request_window  = kind;
    request_args    = '{a0, a1, a2, a3, a4};
    request_expect  = expect_code;
    request_rule    = rule;
    request_fetches = max_fetches;
    ring_request(ReqCommand);
    code  = answer_code;
    value = answer_value;
  endtask

  task automatic ring_fetch(output logic [7:0] code, output logic [39:0] value);
    ring_request(ReqFetch);
    code  = answer_code;
    value = answer_value;
  endtask

  task automatic ring_push(logic [7:0] syms [$]);
    request_symbols = syms;
    ring_request(ReqPush);
  endtask

  task automatic serve_push(logic [7:0] syms [$]);
    foreach (syms[i]) ring_tx.push_back(syms[i]);
    while (ring_tx.size() > 0) @(ring_done);
  endtask

  task automatic serve_fetch(output logic [7:0] code, output logic [39:0] value);
    int prior = fetch_seq;
    int limit = ring_cycle + 12;
    serve_push('{header(OpFetch, 0), 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    while (fetch_seq == prior && ring_cycle < limit) @(ring_done);
    if (fetch_seq == prior) fail("R30", "fetch frame not answered");
    code  = fetch_symbols[0];
    value = {fetch_symbols[5], fetch_symbols[4], fetch_symbols[3], fetch_symbols[2], fetch_symbols[1]};
  endtask

  task automatic serve_command(int op, logic [7:0] payload [$], int kind, int expect_code, string rule,
                               int max_fetches, output logic [7:0] code, output logic [39:0] value);
    logic [7:0] frame [$];
    int         fetches = 0;
    window_set.delete();
    window_args = request_args;
    window_kind = kind;
    sample_window();
    frame.push_back(header(op, 0));
    foreach (payload[i]) frame.push_back(payload[i]);
    serve_push(frame);
    ring_wait(FetchDelay);
    do begin
      serve_fetch(code, value);
      fetches++;
    end while (code == RspEmpty && fetches < MaxFetches);
    sample_window();
    window_kind = WinNone;
    if (code == RspEmpty) fail("R29", $sformatf("op %0d not answered after %0d fetches", op, fetches));
    else if (expect_code == ExpDone && code != RspDone)
      fail(rule, $sformatf("op %0d answered %h, expected done", op, code));
    else if (expect_code == ExpBusy && code != RspBusy)
      fail(rule, $sformatf("op %0d answered %h, expected busy", op, code));
    else if (expect_code == ExpReject && code != RspReject)
      fail(rule, $sformatf("op %0d answered %h, expected rejected", op, code));
    else if (expect_code == ExpEither && code != RspDone && code != RspBusy)
      fail(rule, $sformatf("op %0d answered %h, expected done or busy", op, code));
    if (code == RspDone && kind != WinNone && !window_match(value))
      fail(rule, $sformatf("op %0d answer %h, expected %h (known bits %h)", op, value,
                           window_set[$].value, window_set[$].known));
    if (max_fetches > 0 && fetches > max_fetches && code != RspEmpty)
      fail(rule, $sformatf("op %0d answered after %0d fetches, expected at most %0d", op, fetches, max_fetches));
    ring_wait(Settle);
  endtask

  initial begin : ring_host
    forever begin
      wait (request_seq != answer_seq);
      case (request_type)
        ReqCommand: serve_command(request_op, request_symbols, request_window, request_expect, request_rule,
                                  request_fetches, answer_code, answer_value);
        ReqFetch:   serve_fetch(answer_code, answer_value);
        default:    serve_push(request_symbols);
      endcase
      answer_seq = request_seq;
    end
  end

  task automatic read_status(string rule, int max_fetches, output logic [39:0] value);
    logic [7:0] code;
    ring_command(OpRdStat, '{}, WinStatus, 0, 0, 0, 0, 0, ExpDone, rule, max_fetches, code, value);
    if (code == RspDone) model.status_read_done();
  endtask

  task automatic read_log(int index, string rule, int max_fetches, output logic [39:0] value);
    logic [7:0] code;
    ring_command(OpRdLog, '{index[7:0]}, WinLog, index, 0, 0, 0, 0, ExpDone, rule, max_fetches, code, value);
  endtask

  task automatic read_entry(int g, int expect_code, string rule, output logic [39:0] value);
    logic [7:0] code;
    ring_command(OpRdEntry, '{g[7:0]}, WinEntry, g, 0, 0, 0, 0, expect_code, rule, 0, code, value);
  endtask

  task automatic read_back(int bank, int copy, int half, int line, int word, int expect_code,
                           string rule, output logic [39:0] value);
    logic [7:0] code;
    logic [7:0] sel = {bank[1:0], copy[1:0], half[0], word[2:0]};
    ring_command(OpRdBack, '{sel, {2'b00, line[5:0]}}, WinReadback, bank, copy, half, line, word,
                 expect_code, rule, 0, code, value);
  endtask

  task automatic write_limit(int g, int limit, int expect_code, string rule, output logic [7:0] code);
    logic [39:0] value;
    model.limit_write_sent(g, limit);
    ring_command(OpWrLimit, '{g[7:0], limit[7:0]}, WinNone, 0, 0, 0, 0, 0, expect_code, rule, 0, code, value);
    if (!model.limit_write_answered(g, limit, code == RspDone))
      fail("R26", $sformatf("group %0d used limit %0d of a write answered busy", g, limit));
  endtask

  // Expects the entry of group g to hold the given limit.
  task automatic check_limit(int g, int limit, string rule);
    logic [39:0] value;
    read_entry(g, ExpDone, rule, value);
    if (value[15:8] != limit[7:0]) fail(rule, $sformatf("group %0d limit %0d, expected %0d", g, value[15:8], limit));
  endtask

  // TESTS
  localparam int DecisionLatency = 11;        // end-of-pass word to seq_*, R5

  // WORKLOAD
  localparam int WorkloadCycles = 2400;

  task automatic test_workload();
    int          start;
    int          span;
    longint      taken;
    longint      bits;
    int          pairs = 0;
    int          g;
    logic [39:0] value;
    traffic.clear_groups();
    traffic.add_line_groups(3, 0, 32, 2);
    traffic.fill     = 1'b1;
    traffic.eop_gap  = 2;
    traffic.rest_max = 2;
    traffic.enabled  = 1'b1;
    start = core_cycle;
    taken = model.words_taken;
    wait_cycles(WorkloadCycles);
    span  = core_cycle - start;
    taken = model.words_taken - taken;
    traffic.stop();
    wait_quiet(600);
    traffic.enabled = 1'b0;

    bits = taken * WordBits / span;
    foreach (traffic.pair_seen[p, b]) pairs += traffic.pair_seen[p][b];
    if (pairs != NumPorts * NumBanks) fail("R7", $sformatf("%0d of 32 port-bank pairs driven", pairs));
    if (!traffic.together_seen || !traffic.apart_seen) fail("R17", "both halves of a line not seen together and apart");
    if (bits < NumSlots * WordBits) fail("R5", $sformatf("%0d cut bits per cycle, expected %0d", bits, NumSlots * WordBits));
    if (model.decisions_by_code[DecCommit] == 0 || model.decisions_by_code[DecReissue] == 0 || model.decisions_by_code[DecRepeat] == 0)
      fail("R22", "workload did not reach commit, reissue and repeat");
    if (worst_latency != DecisionLatency)
      fail("R5", $sformatf("worst decision latency %0d, expected %0d", worst_latency, DecisionLatency));

    read_status("R30", 0, value);
    read_log((model.log_next + LogDepth - 1) % LogDepth, "R24", 0, value);
    read_log((model.log_next + LogDepth - 2) % LogDepth, "R24", 0, value);
    g = last_group;
    read_entry(g, ExpDone, "R22", value);

    note($sformatf("%0d words in %0d cycles, %0d marks, largest mark gap %0d", taken, span, traffic.marks, mark_gap_max));
    $display("FIGURE cut_bits_per_cycle %0d", bits);
    $display("FIGURE decision_latency_cycles %0d", worst_latency);
  endtask

  // COLLISION
  localparam int GroupA = 8'h11;
  localparam int GroupB = 8'h22;
  localparam int GroupC = 8'h33;
  localparam int GroupD = 8'h44;
  localparam int GroupE = 8'h55;
  localparam int GroupF = 8'h66;

  task automatic test_collision();
    pass_t       batch [$];
    pass_t       pass_a = make_pass(GroupA, 10, 8'h5f, 101);
    pass_t       pass_b = make_pass(GroupB, 11, 8'hff, 102);
    pass_t       pass_c = make_pass(GroupC, 12, 8'hff, 103);
    pass_t       pass_d = make_pass(GroupD, 13, 8'hff, 104);
    pass_t       pass_e = make_pass(GroupE, 14, 8'h01, 105);
    pass_t       pass_f = make_pass(GroupF, 15, 8'h06, 106);
    logic [39:0] value;
    logic [7:0]  code;
    int          c;
    int          prior;
    int          slots_a [6] = '{0, 2, 1, 3, 4, 6};
    int          ports_a [6] = '{0, 1, 2, 3, 4, 6};

    write_limit(GroupE, 1, ExpDone, "R26", code);

    // prime: A, C and D commit, B is left at pass count 1
    batch = '{pass_a, pass_b, pass_c, pass_d};
    run_batch(batch);
    batch = '{pass_a, pass_c, pass_d};
    run_batch(batch);
    expect_kind(GroupA, DecCommit, "R22", "prime");
    expect_kind(GroupC, DecCommit, "R22", "prime");
    read_status("R9", 0, value);

    // two words at slot 2: port 1 (A) wins, port 5 (B) loses
    c = core_cycle + 2;
    foreach (slots_a[i]) begin
      put(c, ports_a[i], make_word(GroupA, slots_a[i], 10, pass_data(pass_a.seed, GroupA, slots_a[i]), i == 0));
    end
    put(c, 5, make_word(GroupB, 2, 11, pass_data(pass_b.seed, GroupB, 2), 1'b0));
    prior = decision_count[GroupA];
    wait_dec(GroupA, prior, "R8");
    wait_cycles(4);
    read_status("R9", 0, value);
    if (value[3] !== 1'b1 || value[23:8] != 1 || value[26:24] != 5 || value[29:27] != 2 || value[39:32] != GroupB)
      fail("R9", $sformatf("status %h: expected collision, count 1, first port 5 slot 2 group %0h", value, GroupB));

    // B stays tainted for its next three decisions; A was written
    batch = '{pass_a, pass_b};
    run_batch(batch);
    expect_kind(GroupA, DecCommit, "R8", "winner's word");
    expect_kind(GroupB, DecReissue, "R8", "loser's group, pass with the loss");
    for (int n = 0; n < 2; n++) begin
      run_pass(pass_b);
      expect_kind(GroupB, DecReissue, "R23", $sformatf("taint count, pass %0d after the loss", n + 1));
    end
    run_pass(pass_b);
    expect_kind(GroupB, DecCommit, "R23", "taint count expired");

    // a loser of B in the cycle of B's own mark belongs to the pass that ends
    run_pass(pass_b);
    c = core_cycle + 2;
    put(c, 0, make_word(GroupB, 0, 11, pass_data(pass_b.seed, GroupB, 0), 1'b1));
    put(c, 1, make_word(GroupA, 4, 10, pass_data(pass_a.seed, GroupA, 4), 1'b0));
    put(c, 6, make_word(GroupB, 4, 11, pass_data(pass_b.seed, GroupB, 4), 1'b0));
    prior = decision_count[GroupB];
    wait_dec(GroupB, prior, "R18");
    expect_kind(GroupB, DecReissue, "R18", "loser in the cycle of its group's mark");

    // a loss also holds back an oscillation by repeat
    pass_f.seed = 106;
    run_pass(pass_f);
    pass_f.seed = 107;
    run_pass(pass_f);
    c = core_cycle + 2;
    put(c, 0, make_word(GroupA, 1, 10, pass_data(pass_a.seed, GroupA, 1), 1'b0));
    put(c, 6, make_word(GroupF, 1, 15, pass_data(106, GroupF, 1), 1'b0));
    wait_cycles(12);
    for (int n = 0; n < 4; n++) begin
      pass_f.seed = (n % 2 == 0) ? 106 : 107;
      run_pass(pass_f);
      expect_kind(GroupF, (n < 3) ? DecReissue : DecRepeat, "R23",
                  $sformatf("A, B, A after a loss, pass %0d", n + 1));
    end
    read_status("R9", 0, value);

    // two slots in one cycle, then a later collision
    c = core_cycle + 2;
    put(c, 2, make_word(GroupC, 5, 12, pass_data(pass_c.seed, GroupC, 5), 1'b0));
    put(c, 6, make_word(GroupD, 5, 13, pass_data(pass_d.seed, GroupD, 5), 1'b0));
    put(c, 4, make_word(GroupC, 3, 12, pass_data(pass_c.seed, GroupC, 3), 1'b0));
    put(c, 7, make_word(GroupA, 3, 10, pass_data(pass_a.seed, GroupA, 3), 1'b0));
    put(c + 4, 0, make_word(GroupD, 1, 13, pass_data(pass_d.seed, GroupD, 1), 1'b0));
    put(c + 4, 3, make_word(GroupC, 1, 12, pass_data(pass_c.seed, GroupC, 1), 1'b0));
    wait_cycles(20);
    read_status("R9", 0, value);
    if (value[3] !== 1'b1 || value[23:8] != 3 || value[26:24] != 7 || value[29:27] != 3 || value[39:32] != GroupA)
      fail("R9", $sformatf("status %h: expected collision, count 3, first port 7 slot 3 group %0h", value, GroupA));
    read_status("R9", 0, value);
    if (value[3] !== 1'b0 || value[23:8] != 0) fail("R9", $sformatf("status %h not cleared by its read", value));

    // a third word at one slot sets the overflow flag
    c = core_cycle + 2;
    put(c, 0, make_word(GroupA, 6, 10, pass_data(pass_a.seed, GroupA, 6), 1'b0));
    put(c, 3, make_word(GroupB, 6, 11, pass_data(pass_b.seed, GroupB, 6), 1'b0));
    put(c, 5, make_word(GroupC, 6, 12, pass_data(pass_c.seed, GroupC, 6), 1'b0));
    wait_cycles(20);
    read_status("R23", 0, value);
    if (value[1] !== 1'b1 || value[23:8] != 2 || value[26:24] != 3 || value[29:27] != 6 || value[39:32] != GroupB)
      fail("R8", $sformatf("status %h: expected overflow, count 2, first port 3 slot 6 group %0h", value, GroupB));
    for (int n = 0; n < 4; n++) begin
      batch = '{pass_a, pass_d, pass_b};
      run_batch(batch);
      if (decision_code[GroupA] == DecCommit || decision_code[GroupD] == DecCommit || decision_code[GroupB] == DecCommit ||
          decision_code[GroupA] == DecRepeat || decision_code[GroupD] == DecRepeat || decision_code[GroupB] == DecRepeat)
        fail("R23", "a decision after the overflow was not tainted");
    end
    run_pass(pass_e);
    expect_kind(GroupE, DecLimit, "R22", "limit 1");
    read_log((model.log_next + LogDepth - 1) % LogDepth, "R24", 0, value);
    if (value[35:34] !== 2'b11) fail("R24", $sformatf("log entry %h: expected valid and tainted", value));

    // reset clears the overflow
    pulse_reset(ResetLowNs);
    wait_ready();
    read_status("R2", 0, value);
    if (value[1] !== 1'b0 || value[3] !== 1'b0) fail("R2", $sformatf("status %h after reset", value));
    run_pass(pass_a);
    run_pass(pass_a);
    expect_kind(GroupA, DecCommit, "R23", "after reset");

    loss_sweep();
    first_loser_sweep();
  endtask

  // FIRST LOSER
  // R9 at every slot and port: words of three groups at one slot on ports
  // p - 2, p - 1 and p (p = 2 to 7), and of two on ports 6 and 7. The status
  // read after each must report the second lowest port, its slot and its
  // group as the first collision, and one loser per word beyond the first
  // (R8): a third word taken for a loser, or a slot's loser lost or taken
  // from another slot, changes the port, the group or the slot.
  localparam int FirstLine = 36;              // above the collision run's passes

  task automatic first_loser_sweep();
    logic [39:0] value;
    int          start = core_cycle;
    read_status("R9", 0, value);
    for (int s = 0; s < NumSlots; s++) begin
      for (int p = 2; p <= NumPorts; p++) begin
        int c      = core_cycle + 2;
        int second = (p < NumPorts) ? p - 1 : NumPorts - 1;
        int words  = (p < NumPorts) ? 3 : 2;
        int grp [3];
        for (int n = 0; n < words; n++) begin
          grp[n] = rng.below(NumGroups);
          put(c, second - 1 + n, make_word(grp[n], s, FirstLine, rng.word(), 1'b0));
        end
        wait_cycles(12);
        read_status("R9", 0, value);
        if (value[3] !== 1'b1 || value[23:8] != words - 1 || value[26:24] != second || value[29:27] != s ||
            value[39:32] != grp[1])
          fail("R9", $sformatf("slot %0d, ports %0d to %0d: status %h, expected count %0d, first port %0d, group %0h",
                               s, second - 1, second - 2 + words, value, words - 1, second, grp[1]));
      end
    end
    note($sformatf("first loser: %0d collisions, each read alone, in %0d cycles", NumSlots * (NumPorts - 1),
                   core_cycle - start));
  endtask

  // LOSS SWEEP
  // Every group loses one word at every slot (2,048 losses), so that the lose
  // group of every bank-half is decoded for every group. Turn i, two cycles
  // after turn i - 1, is a pass of group i mod 256: one word with the mark at
  // its home slot i mod 8, line LossLine + (i mod 256) / 8, the same data in
  // every pass. A loss of group g at slot s is a word of g beside the mark
  // word of the last earlier turn at slot s, from a higher port, 2 to 16
  // cycles before g's own mark: the taint reaches the entry before the mark's
  // read, not beside it (R18). A loss is placed only in a pass that,
  // untainted, would commit: stored count at least 1, taint count 0, the line
  // as in the pass before.
  localparam int LossLine   = 32;
  localparam int LossLead   = 20;             // cycles from planning a turn to its mark
  localparam int LossRounds = 40;             // turns per group at most
  localparam int LossSeed   = 900;

  function automatic void check_loss(int g, int s, int count);
    if (decision_count[g] != count) return;   // a missing decision fails in check_seq
    if (decision_shown[g] == DecCommit || decision_shown[g] == DecRepeat)
      fail("R8", $sformatf("group %0d lost a word at slot %0d (bank %0d, half %0d); its pass decided %0d, untainted",
                           g, s, s >> 1, s & 1, decision_shown[g]));
  endfunction

  task automatic loss_sweep();
    int         c0 = core_cycle + LossLead + 4;
    int         start = core_cycle;
    int         winner_port [int];
    bit         winner_used [int];
    logic [7:0] left [NumGroups];
    int         turns [NumGroups];
    int         check_slot [NumGroups];
    int         check_count [NumGroups];
    int         remaining = NumGroups * NumSlots;
    int         i;
    foreach (left[g]) begin
      left[g]       = '1;
      turns[g]      = 0;
      check_slot[g] = -1;
    end
    for (i = 0; remaining > 0 && i < LossRounds * NumGroups; i++) begin
      int g    = i % NumGroups;
      int home = i % NumSlots;
      int line = LossLine + g / NumSlots;
      int c    = c0 + 2 * i;
      wait_until(c - LossLead);
      if (check_slot[g] >= 0) check_loss(g, check_slot[g], check_count[g]);
      check_slot[g] = -1;
      if (turns[g] > 0 && left[g] != '0 && model.entry_count[g] >= 1 && model.entry_state[g] == 0 &&
          model.entry_state_known[g]) begin
        for (int n = 0; n < NumSlots; n++) begin
          int s = (g + turns[g] + n) % NumSlots;
          int j = i - 1 - (i - 1 - s) % NumSlots;
          if (!left[g][s] || winner_used.exists(j)) continue;
          put(c0 + 2 * j, winner_port[j] + 1 + rng.below(NumPorts - 1 - winner_port[j]),
              make_word(g, s, line, rng.word(), 1'b0));
          winner_used[j] = 1'b1;
          left[g][s]     = 1'b0;
          check_slot[g]  = s;
          check_count[g] = decision_count[g] + 1;
          remaining--;
          break;
        end
      end
      winner_port[i] = rng.below(NumPorts - 1);
      put(c, winner_port[i], make_word(g, home, line, lce_words::hash(LossSeed, g), 1'b1));
      turns[g]++;
    end
    wait_until(c0 + 2 * i + 16);
    foreach (check_slot[g]) if (check_slot[g] >= 0) check_loss(g, check_slot[g], check_count[g]);
    if (remaining > 0) fail("bench", $sformatf("%0d losses not placed in %0d turns", remaining, i));
    note($sformatf("loss sweep: %0d losses in %0d passes, %0d cycles", NumGroups * NumSlots - remaining, i,
                   core_cycle - start));
  endtask

  // SPACING
  function automatic int spacing_group(int n);
    return 8'h60 + n;
  endfunction

  function automatic port_word_t spacing_word(int n, int slot, bit eop);
    return make_word(spacing_group(n), slot, 20 + n, rng.word(), eop);
  endfunction

  task automatic expect_at(int g, int prior, int cycle, string rule, string text);
    wait_until(cycle + 2);
    if (decision_count[g] != prior + 1 || decision_cycle[g] != cycle)
      fail(rule, $sformatf("%s: group %0d decided %0d times, last in cycle %0d, expected once in cycle %0d",
                           text, g, decision_count[g] - prior, decision_cycle[g], cycle));
  endtask

  localparam int PairGroup  = 8'h70;
  localparam int PathAlone  = 0;              // the only mark of its cycle
  localparam int PathBeside = 1;              // another group marked on a third port
  localparam int PathBehind = 2;              // one cycle after another group's broadcast

  function automatic int pair_group(int n);
    return PairGroup + n % 8;
  endfunction

  function automatic port_word_t pair_word(int g, int port, bit eop);
    return make_word(g, port, 40 + g % 16, rng.word(), eop);
  endfunction

  // Group g on ports a and b in one cycle, marked on b and on a when a_marked;
  // group h marked on a third port beside it or one cycle before it.
  function automatic void mark_pair(int c, int a, int b, bit a_marked, int path, int g, int h,
                                    ref int want [NumGroups]);
    int r = (a + b + 1) % NumPorts;
    int at = (path == PathBehind) ? c + 1 : c;
    put(at, a, pair_word(g, a, a_marked));
    put(at, b, pair_word(g, b, 1'b1));
    want[g]++;
    if (path == PathAlone) return;
    while (path == PathBeside && (r == a || r == b)) r = (r + 1) % NumPorts;
    put(c, r, pair_word(h, r, 1'b1));
    want[h]++;
  endfunction

  task automatic test_spacing();
    logic [39:0] value;
    int          c;
    int          prior [16];
    int          want [NumGroups];
    int          base [NumGroups];
    int          cases;
    read_status("R12", 0, value);

    // one group on two ports is one mark
    c = core_cycle + 2;
    prior[0] = decision_count[spacing_group(0)];
    put(c, 2, spacing_word(0, 1, 1'b1));
    put(c, 5, spacing_word(0, 4, 1'b1));
    expect_at(spacing_group(0), prior[0], c + DecisionLatency, "R11", "marks of one group in one cycle");
    wait_cycles(8);
    read_status("R11", 0, value);
    if (value[2] !== 1'b0) fail("R11", "spacing flag set by marks of one group in one cycle");

    // marks in consecutive cycles
    c = core_cycle + 2;
    for (int n = 1; n <= 3; n++) begin
      prior[n] = decision_count[spacing_group(n)];
      put(c + n - 1, n, spacing_word(n, n, 1'b1));
    end
    expect_at(spacing_group(1), prior[1], c + DecisionLatency, "R11", "first of three consecutive marks");
    expect_at(spacing_group(2), prior[2], c + DecisionLatency + 2, "R12", "second of three consecutive marks");
    expect_at(spacing_group(3), prior[3], c + DecisionLatency + 4, "R12", "third of three consecutive marks");
    wait_cycles(4);
    read_status("R12", 0, value);
    if (value[2] !== 1'b1) fail("R12", "spacing flag not set");

    // one group in two consecutive cycles: two passes, the second sees the first's write
    c = core_cycle + 2;
    prior[4] = decision_count[spacing_group(4)];
    put(c, 0, spacing_word(4, 6, 1'b1));
    put(c + 1, 7, spacing_word(4, 6, 1'b1));
    wait_until(c + DecisionLatency + 6);
    if (decision_count[spacing_group(4)] != prior[4] + 2) fail("R12", "two marks of one group in consecutive cycles");
    if (decision_history[spacing_group(4)].size() >= 2 && decision_history[spacing_group(4)][$] == DecReissue &&
        decision_pass[spacing_group(4)] < 2)
      fail("R21", "second pass did not see the first pass's count");

    // eight marks in one cycle leave in port order, two cycles apart
    c = core_cycle + 2;
    for (int n = 8; n < 16; n++) begin
      prior[n] = decision_count[spacing_group(n)];
      put(c, n - 8, spacing_word(n, n - 8, 1'b1));
    end
    for (int n = 8; n < 16; n++)
      expect_at(spacing_group(n), prior[n], c + DecisionLatency + 1 + 2 * (n - 8), "R12", $sformatf("mark of port %0d", n - 8));
    wait_cycles(4);

    // a mark of a queued group merges into its entry
    c = core_cycle + 2;
    for (int n = 0; n < 8; n++) begin
      prior[n] = decision_count[spacing_group(n)];
      put(c, n, spacing_word(n, n, 1'b1));
    end
    put(c + 3, 2, spacing_word(5, 5, 1'b1));
    wait_until(c + 40);
    for (int n = 0; n < 8; n++) begin
      if (decision_count[spacing_group(n)] != prior[n] + 1)
        fail("R12", $sformatf("group %0d decided %0d times, expected once", spacing_group(n),
                              decision_count[spacing_group(n)] - prior[n]));
    end

    // marks of one group on two ports, for every ordered pair of ports
    read_status("R12", 0, value);
    foreach (want[g]) begin
      want[g] = 0;
      base[g] = decision_count[g];
    end
    c = core_cycle + 2;
    cases = 0;
    for (int a = 0; a < NumPorts; a++) begin
      for (int b = 0; b < NumPorts; b++) begin
        if (a == b) continue;
        for (int marked = 1; marked >= 0; marked--) begin
          mark_pair(c + 4 * cases, a, b, marked, PathAlone, pair_group(cases), 0, want);
          cases++;
        end
      end
    end
    wait_until(c + 4 * cases + 14);
    read_status("R11", 0, value);
    if (value[2] !== 1'b0) fail("R11", "spacing flag set by marks of one group on two ports");

    // the same through the queue: with another group in the cycle, or behind a broadcast
    c = core_cycle + 2;
    cases = 0;
    for (int a = 0; a < NumPorts; a++) begin
      for (int b = 0; b < NumPorts; b++) begin
        if (a == b) continue;
        for (int path = PathBeside; path <= PathBehind; path++) begin
          for (int marked = 1; marked >= 0; marked--) begin
            mark_pair(c + 6 * cases, a, b, marked, path, pair_group(cases), pair_group(cases) + 8, want);
            cases++;
          end
        end
      end
    end
    wait_until(c + 6 * cases + 16);
    read_status("R12", 0, value);
    if (value[2] !== 1'b1) fail("R12", "spacing flag not set by queued marks");
    for (int g = PairGroup; g < PairGroup + 16; g++) begin
      if (decision_count[g] - base[g] != want[g])
        fail("R11", $sformatf("group %0d decided %0d times for %0d passes marked on two ports", g,
                              decision_count[g] - base[g], want[g]));
    end

    // a full queue loses the next distinct mark
    c = core_cycle + 2;
    for (int n = 8; n < 16; n++) begin
      prior[n] = decision_count[spacing_group(n)];
      put(c, n - 8, spacing_word(n, n - 8, 1'b1));
    end
    prior[0] = decision_count[spacing_group(0)];
    prior[1] = decision_count[spacing_group(1)];
    put(c + 2, 0, spacing_word(0, 0, 1'b1));
    put(c + 2, 1, spacing_word(1, 1, 1'b1));
    wait_until(c + 60);
    if (decision_count[spacing_group(0)] != prior[0] + 1) fail("R13", "the mark that fitted the queue was lost");
    if (decision_count[spacing_group(1)] != prior[1]) fail("R13", "a mark beyond a full queue was kept");
    read_status("R13", 0, value);
    if (value[1] !== 1'b1) fail("R13", "overflow flag not set by a full queue");

    queue_match();
  endtask

  // QUEUE MATCH
  // R12 for every port against every entry: marks of eight groups in one
  // cycle fill the eight entries in port order; in the next cycle the head
  // leaves and one mark on port p is compared with every entry. It is of
  // entry k's group (k = 0 to 7: merged into the broadcast that leaves, or
  // into the entry that waits) or of a ninth group (it enters behind the
  // seven that stay; with the head gone the queue is not full, R13). Each
  // group must be decided once: a merge taken for a new entry decides twice,
  // a new group taken for queued is never decided.
  localparam int QueueGroup = 8'h48;          // 0x48 to 0x50, apart from the spacing groups
  localparam int QueueLine  = 26;
  localparam int QueueRound = 24;             // nine broadcasts two cycles apart, then idle

  task automatic queue_match();
    int start = core_cycle;
    int prior [9];
    for (int p = 0; p < NumPorts; p++) begin
      for (int k = 0; k <= 8; k++) begin
        int c = core_cycle + 2;
        foreach (prior[n]) prior[n] = decision_count[QueueGroup + n];
        for (int q = 0; q < NumPorts; q++) put(c, q, make_word(QueueGroup + q, q, QueueLine, rng.word(), 1'b1));
        put(c + 1, p, make_word(QueueGroup + k, p, QueueLine + 1, rng.word(), 1'b1));
        wait_until(c + QueueRound + DecisionLatency);
        foreach (prior[n]) begin
          int want = (n < 8 || k == 8) ? 1 : 0;
          if (decision_count[QueueGroup + n] - prior[n] != want)
            fail("R12", $sformatf("port %0d, mark of entry %0d's group: group %0h decided %0d times, expected %0d",
                                  p, k, QueueGroup + n, decision_count[QueueGroup + n] - prior[n], want));
        end
      end
    end
    note($sformatf("queue match: %0d marks against a full queue in %0d cycles", NumPorts * 9, core_cycle - start));
  endtask

  // LIMITS
  task automatic plan_group(int g, int slot_mask, int line, int passes, mode_e mode, int min_words);
    int i = traffic.add_group(g, 1'b0);
    for (int s = 0; s < NumSlots; s++) if (slot_mask[s]) traffic.add_half_row(i, s, line);
    for (int n = 0; n < passes; n++) traffic.plan[i].push_back(mode);
    traffic.min_words[i] = min_words;
  endtask

  task automatic test_limits();
    localparam int Group1 = 8'h81, Group2 = 8'h82, Group3 = 8'h83, Group4 = 8'h84;
    localparam int Group5 = 8'h85, Group6 = 8'h86, Group7 = 8'h87, Group8 = 8'h88;
    logic [7:0]  code;
    logic [39:0] value;
    int          limit;
    int          i;

    write_limit(Group1, 1, ExpDone, "R26", code);
    write_limit(Group2, 2, ExpDone, "R26", code);
    write_limit(Group3, 255, ExpDone, "R26", code);
    write_limit(Group4, 0, ExpDone, "R25", code);
    check_limit(Group4, 1, "R25");
    check_limit(Group3, 255, "R25");

    traffic.clear_groups();
    traffic.fill     = 1'b0;
    traffic.eop_gap  = 2;
    traffic.rest_max = 0;
    plan_group(Group1, 8'h01, 40, 18, ModeChange, 0);
    plan_group(Group3, 8'h04, 42, 70, ModeChange, 0);
    plan_group(Group7, 8'h80, 46, 32, ModeChange, 0);
    plan_group(Group8, 8'hff, 47, 1, ModeZeros, 1040);
    traffic.plan[traffic.index_of(Group8)].push_back(ModeOnes);
    traffic.enabled = 1'b1;
    wait_until(core_cycle + 300);
    plan_group(Group2, 8'h02, 41, 3, ModeChange, 0);
    traffic.plan[traffic.index_of(Group2)].push_back(ModeSame);
    plan_group(Group4, 8'h08, 43, 1, ModeChange, 0);
    plan_group(Group5, 8'h30, 44, 2, ModeChange, 0);
    traffic.plan[traffic.index_of(Group5)].push_back(ModeOsc);
    plan_group(Group6, 8'h40, 45, 1, ModeChange, 0);
    traffic.plan[traffic.index_of(Group6)].push_back(ModeSame);
    i = core_cycle + 2000;
    while (!traffic.finished() && core_cycle < i) @(cycle_done);
    if (!traffic.finished()) fail("R5", "planned passes did not finish");
    wait_cycles(20);
    traffic.enabled = 1'b0;

    // decisions per group
    foreach (decision_history[Group1][n]) begin
      if (decision_history[Group1][n] != DecLimit) fail("R22", $sformatf("limit 1, pass %0d not limited", n + 1));
    end
    if (decision_history[Group2].size() != 4 || decision_history[Group2][0] != DecReissue || decision_history[Group2][1] != DecLimit ||
        decision_history[Group2][2] != DecReissue || decision_history[Group2][3] != DecCommit)
      fail("R22", "limit 2: expected reissue, limit, reissue, commit");
    foreach (decision_history[Group3][n]) begin
      if (decision_history[Group3][n] != DecReissue) fail("R22", $sformatf("limit 255, pass %0d not reissued", n + 1));
    end
    if (decision_pass[Group3] != PortCount)
      fail("section 2", $sformatf("pass count %0d, expected to saturate at 63", decision_pass[Group3]));
    if (decision_code[Group4] != DecLimit) fail("R25", "limit written as 0 did not act as 1");
    if (decision_history[Group5].size() != 3 || decision_history[Group5][2] != DecRepeat)
      fail("R22", "A, B, A did not oscillate by repeat");
    if (decision_code[Group6] != DecCommit) fail("R22", "equal passes did not commit");
    if (decision_history[Group7].size() != 32 || decision_code[Group7] != DecLimit || decision_history[Group7][30] != DecReissue)
      fail("R20", "default limit 32 not reached at the 32nd pass");

    // log, status and entries
    read_status("R24", 0, value);
    for (int n = 0; n < LogDepth; n++) read_log(n, "R24", 0, value);
    read_entry(Group3, ExpDone, "R22", value);
    if (value[7:0] != 70) fail("R22", $sformatf("limit 255 group count %0d, expected 70", value[7:0]));
    read_entry(Group8, ExpDone, "R16", value);
    if (value[31:16] != 16'hffff) fail("R16", $sformatf("mismatch %h, expected saturated", value[31:16]));
    read_entry(Group2, ExpDone, "R22", value);
    read_entry(Group7, ExpDone, "R22", value);
  endtask

  // RING LIMIT
  task automatic test_ring_limit();
    localparam int GroupRace = 8'h90, Group1 = 8'h91, Group2 = 8'h92;
    pass_t       pass_g  = make_pass(GroupRace, 30, 8'h08, 0);
    pass_t       pass_1 = make_pass(Group1, 31, 8'h01, 0);
    pass_t       pass_2 = make_pass(Group2, 32, 8'h02, 0);
    logic [7:0]  code;
    logic [39:0] value;
    int          current = DefaultLimit;
    int          first_new = 99;
    int          last_offset = 12;
    string       seen = "";

    pass_g.seed = 1;
    run_pass(pass_g);
    for (int d = -2; d <= last_offset; d++) begin
      int   next_limit = (current == 1) ? 255 : 1;
      real  capture;
      int   pins;
      int   prior = decision_count[GroupRace];
      int   kind;
      logic [7:0] frame [$];

      // the limit symbol is captured 3.5 ring periods after this falling edge;
      // offset d counts from the edge that reads the mark's table entry
      @(ring_done);
      capture = $realtime + 3.5 * RingPeriodNs;
      pins = cycle_at(capture) + d - (DecisionLatency - 2);
      pass_g.seed++;
      put_pass(pins, pass_g, d & 7);
      model.limit_write_sent(GroupRace, next_limit);
      frame = '{header(OpWrLimit, 0), GroupRace[7:0], next_limit[7:0]};
      window_kind = WinNone;
      ring_push(frame);
      ring_wait(FetchDelay);
      code = RspEmpty;
      for (int n = 0; n < MaxFetches && code == RspEmpty; n++) ring_fetch(code, value);
      if (code != RspDone) fail("R26", $sformatf("limit write answered %h, expected done", code));
      if (!model.limit_write_answered(GroupRace, next_limit, code == RspDone)) fail("R26", "limit write lost");
      wait_dec(GroupRace, prior, "R5");
      kind = decision_code[GroupRace];
      seen = {seen, (kind == DecLimit) == (next_limit == 1) ? "N" : "o"};
      if ((kind == DecLimit) == (next_limit == 1) && first_new == 99) first_new = d;

      // twelve offsets past the first that sees the write, at least up to 12
      if (first_new == 99) last_offset = (d + 1 < 30) ? d + 1 : 30;
      else last_offset = (first_new + 12 > 12) ? first_new + 12 : 12;

      // every mark after the answer uses the new limit
      pass_g.seed++;
      prior = decision_count[GroupRace];
      run_pass(pass_g);
      expect_kind(GroupRace, (next_limit == 1) ? DecLimit : DecReissue, "R26", $sformatf("offset %0d, after the answer", d));
      current = next_limit;
      ring_wait(Settle);
    end
    note($sformatf("racing decisions from offset -2 (o old limit, N new): %s", seen));
    if (first_new == 99) note("no racing decision used the new limit");
    check_limit(GroupRace, current, "R26");

    // a second write while the first is pending under traffic
    pass_1.seed = 11;
    for (int n = 0; n < 4; n++) begin
      pass_1.seed++;
      run_pass(pass_1);
    end
    traffic.clear_groups();
    traffic.reserve(GroupRace);
    traffic.reserve(Group1);
    traffic.reserve(Group2);
    traffic.add_line_groups(5, 34, 30, 1);
    traffic.fill     = 1'b1;
    traffic.eop_gap  = 2;
    traffic.rest_max = 0;
    traffic.enabled  = 1'b1;
    wait_cycles(80);
    write_limit(Group1, 5, ExpDone, "R26", code);
    write_limit(Group2, 7, ExpBusy, "R26", code);
    pass_1.seed++;
    run_pass(pass_1);
    expect_kind(Group1, DecLimit, "R26", "pending limit at the group's own mark");
    wait_cycles(20);
    write_limit(Group2, 7, ExpDone, "R26", code);
    wait_cycles(40);
    traffic.stop();
    wait_quiet(400);
    traffic.enabled = 1'b0;
    check_limit(Group1, 5, "R26");
    check_limit(Group2, 7, "R26");
  endtask

  // BUSY
  task automatic test_busy();
    localparam int GroupR = 8'ha0;
    pass_t       pass_r = make_pass(GroupR, 1, 8'hff, 0);
    logic [39:0] value;
    int          marks;
    int          start;

    for (int n = 0; n < 3; n++) begin
      pass_r.seed = 200 + n;
      run_pass(pass_r);
    end

    traffic.clear_groups();
    traffic.reserve(GroupR);
    traffic.add_line_groups(9, 8, 56, 1);
    traffic.fill     = 1'b1;
    traffic.eop_gap  = 2;
    traffic.rest_max = 0;
    traffic.enabled  = 1'b1;
    wait_cycles(100);
    marks = traffic.marks;
    start = core_cycle;

    read_status("R31", 2, value);
    read_log(0, "R31", 2, value);
    read_entry(GroupR, ExpBusy, "R27", value);
    read_back(1, 1, 1, 1, 5, ExpBusy, "R19", value);
    if ((traffic.marks - marks) * 2 < core_cycle - start - 2)
      fail("bench", $sformatf("%0d marks in %0d cycles: traffic did not hold one mark per two cycles",
                              traffic.marks - marks, core_cycle - start));

    // an idle slot serves the readback under traffic
    traffic.slot_closed = 8'h04;
    wait_cycles(10);
    read_back(1, 2, 0, 1, 7, ExpDone, "R19", value);
    traffic.slot_closed = 8'h00;

    // a request that waits behind traffic is served with its own command's fields
    for (int b = 0; b < NumBanks; b++) waiting_readback(b, (b + 1) % 2);

    // free table cycles serve the entry read under traffic
    traffic.eop_gap = 3;
    wait_cycles(20);
    read_entry(GroupR, ExpDone, "R27", value);
    traffic.eop_gap = 2;
    wait_cycles(40);

    traffic.stop();
    wait_quiet(400);
    traffic.enabled = 1'b0;
    read_entry(GroupR, ExpDone, "R27", value);
    read_back(2, 1, 1, 1, 5, ExpDone, "R19", value);
    read_status("R31", 2, value);
  endtask

  // R19 under traffic: a bank takes a request only from the edge that raises
  // rb_req, with the fields of that command. A readback A of the half is
  // served while its slot is idle; the slot then fills again and a second
  // readback B of the same half follows at once, and the slot opens
  // RbReopen cycles later, inside B's 64 cycles of waiting. B must answer
  // done with its own word: a request taken with A's fields before B's
  // rb_req would still be waiting when the slot opens and would answer A's.
  localparam int RbReopen = 55;

  task automatic waiting_readback(int bank, int half);
    logic [7:0]  slot = 8'(1 << (2 * bank + half));
    logic [39:0] value;
    traffic.slot_closed = slot;
    wait_cycles(10);
    read_back(bank, 0, half, 1, 2 + bank, ExpDone, "R19", value);
    traffic.slot_closed = 8'h00;
    fork
      read_back(bank, 2, half, 1, 6 - bank, ExpDone, "R19", value);
      begin
        wait_cycles(RbReopen);
        traffic.slot_closed = slot;
      end
    join
    traffic.slot_closed = 8'h00;
  endtask

  // READBACK
  task automatic test_readback();
    localparam int GroupR = 8'hb0;
    int          first [NumSlots];
    logic [39:0] value;
    int          i;
    traffic.clear_groups();
    traffic.fill     = 1'b0;
    traffic.eop_gap  = 2;
    traffic.rest_max = 0;
    i = traffic.add_group(GroupR, 1'b0);
    for (int s = 0; s < NumSlots; s++) traffic.add_half_row(i, s, 3 + 7 * s);
    for (int n = 0; n < 3; n++) traffic.plan[i].push_back(ModeChange);
    traffic.enabled = 1'b1;
    i = core_cycle + 200;
    while (!traffic.finished() && core_cycle < i) @(cycle_done);
    traffic.enabled = 1'b0;
    wait_cycles(12);

    // a fourth pass over half the slots rewrites copy 0 there
    begin
      pass_t p = make_pass(8'hb1, 0, 8'h69, 300);
      for (int s = 0; s < NumSlots; s++) begin
        if (!p.slots[s]) continue;
        put(core_cycle + 2, s, make_word(GroupR, s, 3 + 7 * s, pass_data(p.seed, GroupR, s), s == 6));
      end
      wait_dec(GroupR, decision_count[GroupR], "R5");
    end

    for (int b = 0; b < NumBanks; b++)
      for (int h = 0; h < 2; h++)
        for (int c = 0; c < Copies; c++)
          read_back(b, c, h, 3 + 7 * (2 * b + h), (3 * b + 5 * h + c) % 8, ExpDone, "R19", value);

    // the last cycle of the wait serves, the one after it answers busy
    for (int b = 0; b < NumBanks; b++) begin
      int h = b % 2;
      readback_bound(b, h, b % Copies, 3 + 7 * (2 * b + h), (b + 2) % 8, RbWait);
      readback_bound(b, h, b % Copies, 3 + 7 * (2 * b + h), (b + 5) % 8, RbWait + 1);
    end

    sram_disable();
  endtask

  // WAIT BOUND
  // R19: a request at the bank in cycle r is served in the first cycle u of
  // r+1 to r+64 in which its half's slot is idle at BI, else answered busy.
  // The bench knows r: the frame's last symbol is captured on a ring_clk edge,
  // the core's two-flop synchroniser (R29) holds the request from the second
  // clk edge after it, which starts the command in cycle s, and rb_req is at
  // the bank in s+3 (Interface and function, section 5, ring command
  // latency). Words of one group keep the slot busy at BI from before r up to
  // the cycle before r + idle_after: first idle at r+64 the answer is done
  // with the copy's word, at r+65 busy. An r off by one cycle fails one of the
  // two, so the pair also checks the bench's own count.
  localparam int RbWait     = BusyBound;  // R19, r+1 to r+64
  localparam int FillGroup  = 8'hb2;
  localparam int FillLine   = 60;         // above the lines that the readback reads
  localparam int PinsToBi   = 4;          // Interface and function, section 4: BI is cycle 4
  localparam int SyncToBank = 2 + 3;      // two synchroniser edges to s, then s+3 at the bank

  task automatic readback_bound(int bank, int half, int copy, int line, int word, int idle_after);
    int          slot = 2 * bank + half;
    logic [7:0]  sel  = {bank[1:0], copy[1:0], half[0], word[2:0]};
    logic [7:0]  code;
    logic [39:0] value;
    answer_t     a;
    real         capture;
    int          r;

    // pushed after this falling edge, the third symbol is captured 3.5 periods on
    @(ring_done);
    capture = $realtime + 3.5 * RingPeriodNs;
    r = cycle_at(capture + 0.0005) + SyncToBank;
    for (int c = core_cycle + 2; c < r + idle_after - PinsToBi; c++)
      put(c, c % NumPorts, make_word(FillGroup, slot, FillLine, rng.word(), 1'b0));
    a = model.readback_answer(bank, copy, half, line, word);
    window_kind = WinNone;
    ring_push('{header(OpRdBack, 0), sel, {2'b00, line[5:0]}});
    ring_wait(FetchDelay);
    code = RspEmpty;
    for (int n = 0; n < MaxFetches && code == RspEmpty; n++) ring_fetch(code, value);
    if (idle_after <= RbWait) begin
      if (code != RspDone || value[31:0] !== a.value[31:0] || a.known[31:0] != '1)
        fail("R19", $sformatf("bank %0d half %0d, slot first idle at r+%0d: answer %h %h, expected done %h",
                              bank, half, idle_after, code, value, a.value));
    end else if (code != RspBusy || value != '0) begin
      fail("R19", $sformatf("bank %0d half %0d, slot first idle at r+%0d: answer %h %h, expected busy",
                            bank, half, idle_after, code, value));
    end
    ring_wait(Settle);
  endtask

  // TEST MODE
  // R4: test_mode holds the chip enable of every SRAM low. It is a shift-mode
  // input; here it rises alone, scan_en staying 0, on an idle core, so that
  // the design still runs. Words of one group write a line in every slot;
  // while test_mode is high the same lines are written again with inverted
  // data and a ring limit write drains into the group's table entry. Once it
  // has fallen, every line must read back the first data and the entry its
  // old limit. The model drops the SRAM writes (sram_off) and is not told of
  // the limit write.
  localparam int ModeGroup = 8'hb3;
  localparam int ModeLine  = 62;
  localparam int ModeLimit = 9;
  localparam int ModeQuiet = 12;          // > 5, pins to the S stage (Interface and function, section 4)

  task automatic sram_disable();
    logic [WordBits-1:0] first [NumSlots];
    logic [7:0]          code;
    logic [39:0]         value;
    int                  c = core_cycle + 2;
    for (int s = 0; s < NumSlots; s++) begin
      first[s] = rng.word();
      put(c, s, make_word(ModeGroup, s, ModeLine, first[s], 1'b0));
    end
    wait_cycles(ModeQuiet);

    test_mode      = 1'b1;
    model.sram_off = 1'b1;
    c = core_cycle + 2;
    for (int s = 0; s < NumSlots; s++) put(c, s, make_word(ModeGroup, s, ModeLine, ~first[s], 1'b0));
    ring_command(OpWrLimit, '{ModeGroup[7:0], ModeLimit[7:0]}, WinNone, 0, 0, 0, 0, 0, ExpDone, "R26", 0,
                 code, value);
    wait_cycles(ModeQuiet);
    test_mode      = 1'b0;
    model.sram_off = 1'b0;

    read_entry(ModeGroup, ExpDone, "R4", value);
    if (value[15:8] != DefaultLimit)
      fail("R4", $sformatf("group %0d limit %0d after a limit write under test_mode, expected %0d", ModeGroup,
                           value[15:8], DefaultLimit));
    for (int s = 0; s < NumSlots; s++) begin
      read_back(s / 2, 0, s % 2, ModeLine, s, ExpDone, "R4", value);
      if (value[31:0] !== first[s][32 * s +: 32])
        fail("R4", $sformatf("slot %0d: a word written under test_mode reached copy 0", s));
    end
  endtask

  // RESET
  task automatic test_reset();
    localparam int GroupP = 8'hc0, GroupQ = 8'hc1, GroupK = 8'hc2, GroupPending = 8'hc3, GroupLate = 8'hc4, GroupFirst = 8'hc5;
    localparam int GroupDrop = 8'hc6;
    pass_t       pass_p = make_pass(GroupP, 50, 8'h10, 400);
    pass_t       pass_q = make_pass(GroupQ, 51, 8'h20, 500);
    logic [7:0]  code;
    logic [39:0] value;
    int          edge0;
    int          prior_a;
    int          prior_b;
    int          scripted [7] = '{GroupP, GroupQ, GroupK, GroupPending, GroupLate, GroupFirst, GroupDrop};

    run_pass(pass_p);
    pass_p.seed++;
    run_pass(pass_p);
    for (int n = 0; n < 3; n++) run_pass(pass_q);
    // words without a mark leave a stale accumulator entry
    for (int n = 0; n < 4; n++) put(core_cycle + 2 + n, n, make_word(GroupQ, 5, 51, rng.word(), 1'b0));
    wait_cycles(30);
    write_limit(GroupK, 9, ExpDone, "R26", code);

    // a pending write under traffic, then a reset of minimum length in mid-traffic
    traffic.clear_groups();
    foreach (scripted[i]) traffic.reserve(scripted[i]);
    traffic.add_line_groups(7, 0, 48, 1);
    traffic.fill     = 1'b1;
    traffic.eop_gap  = 2;
    traffic.rest_max = 0;
    traffic.enabled  = 1'b1;
    wait_cycles(80);
    write_limit(GroupPending, 77, ExpDone, "R26", code);
    wait_cycles(7);
    pulse_reset(ResetLowNs);
    traffic.reset_groups();
    wait_cycles(1);
    edge0 = model.release_edge;

    // words until the ready boundary are discarded
    fork
      begin
        wait_until(edge0 + 20);
        traffic.enabled = 1'b0;
        traffic.reset_groups();
      end
    join_none
    prior_a = decision_count[GroupLate];
    prior_b = decision_count[GroupFirst];
    put(edge0 + ReadyEdge - 1, 3, make_word(GroupLate, 0, 52, rng.word(), 1'b1));
    put(edge0 + ReadyEdge, 4, make_word(GroupFirst, 1, 53, rng.word(), 1'b1));

    // the answer register is clear and the table is still being swept
    ring_wait(5);
    begin
      logic [7:0] c0;
      ring_fetch(c0, value);
      if (c0 != RspEmpty) fail("R2", $sformatf("answer code %h after reset", c0));
    end
    read_entry(GroupK, ExpBusy, "R27", value);
    wait_until(edge0 + ReadyEdge + 40);
    if (decision_count[GroupLate] != prior_a) fail("R20", "a word captured at edge 258 was taken");
    if (decision_count[GroupFirst] != prior_b + 1 || decision_cycle[GroupFirst] != edge0 + ReadyEdge + DecisionLatency)
      fail("R20", $sformatf("edge 259 word: %0d decisions, last in cycle %0d, expected one in cycle %0d",
                            decision_count[GroupFirst] - prior_b, decision_cycle[GroupFirst],
                            edge0 + ReadyEdge + DecisionLatency));

    // the table after the sweep
    check_limit(GroupK, DefaultLimit, "R20");
    check_limit(GroupPending, DefaultLimit, "R2");
    read_entry(GroupP, ExpDone, "R20", value);
    read_status("R2", 0, value);
    if (value[7:0] !== 8'h01) fail("R2", $sformatf("status %h after reset", value));

    // copy indices restart at 0 in every bank (P's were 2), accumulator entries are empty
    pass_p.seed  = 450;
    pass_p.slots = 8'hff;
    run_pass(pass_p);
    for (int b = 0; b < NumBanks; b++) read_back(b, 0, b % 2, 50, 2 + b, ExpDone, "R14", value);
    run_pass(pass_q);
    read_entry(GroupQ, ExpDone, "R2", value);

    reset_drop(GroupDrop);
  endtask

  // WORDS AT A RESET
  // A port's copy of ready may still be 1 in the first cycle of a reset, one
  // cycle after the controller's ready has fallen; the word that it takes then
  // must be dropped, and so must every word captured on edge 1 or later,
  // counting the first edge that samples rst_n low as edge 0 (R6). Each port
  // writes lines of its own slot with known data well before a reset, then
  // the same lines with other data on edges 1 to DropEdges, one line an edge;
  // once ready, every line must read back the first data, which the model
  // alone does not demand for the first edges (R2).
  localparam int DropEdges = 6;
  localparam int DropLine  = 56;              // above the lines of the reset run's traffic and passes

  task automatic reset_drop(int g);
    logic [WordBits-1:0] first_data [NumPorts][DropEdges];
    logic [39:0]         value;
    int                  edge0;

    // g has had no broadcast since the last reset, so its words write copy 0
    for (int k = 0; k < DropEdges; k++)
      for (int p = 0; p < NumPorts; p++) begin
        first_data[p][k] = rng.word();
        put(core_cycle + 2 + k, p, make_word(g, p, DropLine + k, first_data[p][k], 1'b0));
      end
    wait_cycles(DropEdges + 2 + ResetWriteBefore + 4);

    fork
      pulse_reset(ResetLowNs);
      begin
        while (!model.in_reset) @(cycle_done);
        edge0 = model.reset_edge;
        for (int k = 0; k < DropEdges; k++)
          for (int p = 0; p < NumPorts; p++)
            put(edge0 + 1 + k, p, make_word(g, p, DropLine + k, ~first_data[p][k], 1'b0));
      end
    join
    wait_ready();

    for (int k = 0; k < DropEdges; k++)
      for (int p = 0; p < NumPorts; p++) begin
        int w = (p + k) % 8;
        read_back(p / 2, 0, p % 2, DropLine + k, w, ExpDone, "R6", value);
        if (value[31:0] !== first_data[p][k][32 * w +: 32])
          fail("R6", $sformatf("port %0d: the word captured on edge %0d of a reset was written", p, k + 1));
      end
  endtask

  // RESET DURING A RING COMMAND
  localparam int ResetRingOffsets = 64;

  task automatic test_reset_ring();
    localparam int GroupRace = 8'hd1;
    logic [7:0]  code;
    logic [39:0] value;
    for (int k = 0; k < ResetRingOffsets; k++) begin
      real  capture;
      real  fall;
      logic [7:0] frame [$];
      @(ring_done);
      capture = $realtime + RingPeriodNs * (k % 3 == 1 ? 1.5 : 2.5 + (k % 3 == 0 ? 1.0 : 0.0));
      case (k % 3)
        0: begin
          frame = '{header(OpWrLimit, 0), GroupRace[7:0], 8'(k + 2)};
          model.limit_write_sent(GroupRace, k + 2);
        end
        1: frame = '{header(OpRdStat, 0)};
        default: frame = '{header(OpRdEntry, 0), GroupRace[7:0]};
      endcase
      fork
        ring_push(frame);
        begin
          fall = rise_of(cycle_at(capture) + k) + 0.1;
          #(fall - $realtime);
          rst_n = 1'b0;
          #(ResetLowNs);
          first_half();
          rst_n = 1'b1;
        end
      join
      ring_wait(5);
      ring_fetch(code, value);
      if (code != RspEmpty) fail("R2", $sformatf("offset %0d: answer code %h after reset", k, code));
      read_status("R29", 0, value);
    end

    // frames during a long reset are ignored
    wait_ready();
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    ring_wait(5);
    ring_push('{header(OpWrLimit, 0), GroupRace[7:0], 8'd3, header(OpRdStat, 0), header(OpFetch, 0), 8'h00, 8'h00});
    ring_wait(2);
    first_half();
    rst_n = 1'b1;
    ring_wait(5);
    ring_fetch(code, value);
    if (code != RspEmpty) fail("R3", $sformatf("answer code %h after frames sent during reset", code));
    wait_ready();
    check_limit(GroupRace, DefaultLimit, "R3");

    // A status read at the first ring edge after the ring domain leaves reset, and one edge
    // earlier. Counting the first ring_clk edge that samples rst_n high as edge 0, the two
    // flip-flops of the synchroniser (section 1) release the node for edge 2, which takes the
    // header; edge 1 is still in reset and ignores it (R3).
    for (int early = 1; early >= 0; early--) begin
      logic [7:0] frame [$];
      @(posedge clk);
      #0.1;
      rst_n = 1'b0;
      #(ResetLowNs);
      @(posedge ring_clk);
      #1.0;
      first_half();
      rst_n = 1'b1;
      // pushed now, the first symbol is on ring_in for edge 0
      frame = '{8'h00, header(OpRdStat, 0)};
      if (!early) frame.push_front(8'h00);
      ring_push(frame);
      ring_wait(12);
      ring_fetch(code, value);
      if (early && code != RspEmpty)
        fail("R3", $sformatf("a header at ring edge 1 after reset was taken (code %h)", code));
      if (!early && code != RspDone)
        fail("R3", $sformatf("a header at ring edge 2 after reset was not answered (code %h)", code));
      if (!early && code == RspDone) model.status_read_done();
      wait_ready();
    end
    read_status("R29", 0, value);
  endtask

  // RING HOPS
  // The status read first finds a collision (R9), so that its answer differs
  // from that of any later status read, which finds the flags cleared: an
  // answer replaced without a new command shows in every fetch below (R29).
  localparam int HopWinner = 8'hd2;
  localparam int HopLoser  = 8'hd3;

  task automatic test_ring_hops();
    localparam int GroupRace = 8'hd0;
    logic [7:0]  code;
    logic [39:0] value;
    logic [39:0] first;
    logic [7:0]  frame [$];
    int          c;

    c = core_cycle + 2;
    put(c, 1, make_word(HopWinner, 3, 60, rng.word(), 1'b0));
    put(c, 6, make_word(HopLoser, 3, 61, rng.word(), 1'b0));
    wait_cycles(12);
    read_status("R30", 0, first);
    if (first[3] !== 1'b1 || first[23:8] != 1)
      fail("R9", $sformatf("status %h: expected the collision of port 6", first));

    // the answer is kept until the next command: a fetch with no command repeats it
    ring_fetch(code, value);
    if (code != RspDone || value != first)
      fail("R29", $sformatf("answer %h %h on a second fetch, expected 01 %h", code, value, first));

    // frames for other engines, back to back
    frame.delete();
    for (int hop = 1; hop < 16; hop++) begin
      int op = hop % 8;
      frame.push_back(header(op, hop));
      for (int n = 0; n < FrameLen[op]; n++) frame.push_back(op == OpWrLimit && n == 0 ? GroupRace[7:0] : 8'(rng.below(256)));
      frame.push_back(header(OpFetch, hop));
      for (int n = 0; n < 6; n++) frame.push_back(8'(rng.below(256)));
    end
    for (int op = 0; op < 8; op++) begin
      frame.push_back(header(op, 15 - op));
      for (int n = 0; n < FrameLen[op]; n++) frame.push_back(8'(8'h80 | rng.below(128)));
    end
    ring_push(frame);
    ring_wait(Settle);
    ring_fetch(code, value);
    if (code != RspDone || value != first)
      fail("R29", $sformatf("answer %h %h after frames for others, expected 01 %h", code, value, first));

    // op 0 for this engine is only forwarded
    ring_push('{header(OpNone, 0)});
    ring_wait(Settle);
    ring_fetch(code, value);
    if (code != RspDone || value != first) fail("R30", "op 0 changed the answer");

    // the spare op is rejected
    begin
      logic [39:0] v;
      ring_command(OpSpare, '{}, WinNone, 0, 0, 0, 0, 0, ExpReject, "R30", 0, code, v);
    end

    // a command while one is in flight is ignored
    window_set.delete();
    window_kind = WinStatus;
    sample_window();
    ring_push('{header(OpRdStat, 0), header(OpWrLimit, 0), GroupRace[7:0], 8'd3});
    ring_wait(FetchDelay);
    code = RspEmpty;
    for (int n = 0; n < MaxFetches && code == RspEmpty; n++) ring_fetch(code, value);
    window_kind = WinNone;
    if (code != RspDone || !window_match(value)) fail("R29", $sformatf("answer %h %h, expected the status", code, value));
    else model.status_read_done();
    ring_wait(Settle);

    // a new command clears the answer until its own is ready
    ring_push('{header(OpRdEntry, 0), GroupRace[7:0], header(OpFetch, 0), 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    ring_wait(2);
    if (fetch_symbols[0] != RspEmpty) fail("R30", $sformatf("code %h right after a new command", fetch_symbols[0]));
    code = RspEmpty;
    for (int n = 0; n < MaxFetches && code == RspEmpty; n++) ring_fetch(code, value);
    if (code != RspDone || value[15:8] != DefaultLimit) fail("R29", $sformatf("entry answer %h %h", code, value));
    ring_wait(Settle);

    // a fetch for this engine replaces any payload
    ring_push('{header(OpFetch, 0), 8'h5a, 8'ha5, 8'hff, 8'h81, 8'h7e, 8'h01});
    ring_wait(2);
    check_limit(GroupRace, DefaultLimit, "R29");

    test_fetch_train();
  endtask

  // A status read followed by back-to-back fetch frames, with no idle symbol between frames,
  // then a read of an entry right behind the last fetch (R29, R30). The status answer arrives
  // during one of the fetches and is taken after it: a later fetch of the train shows it, and
  // every fetch after that one shows the same answer. The entry read is then accepted: its
  // own answer follows, not the status kept from before.
  localparam int TrainFetches = 8;
  localparam int TrainGroup   = 8'hd0;

  task automatic test_fetch_train();
    logic [7:0]  train [$];
    logic [7:0]  codes [$];
    logic [39:0] values [$];
    logic [7:0]  code;
    logic [39:0] value;
    int          seen;
    int          limit;
    int          first_done = -1;

    window_set.delete();
    window_args = '{0, 0, 0, 0, 0};
    window_kind = WinStatus;
    sample_window();
    train.push_back(header(OpRdStat, 0));
    for (int f = 0; f < TrainFetches; f++) begin
      train.push_back(header(OpFetch, 0));
      repeat (6) train.push_back(8'h00);
    end
    train.push_back(header(OpRdEntry, 0));
    train.push_back(TrainGroup[7:0]);
    seen  = fetch_seq;
    limit = ring_cycle + 8 * TrainFetches + 16;
    fork
      ring_push(train);
      while (codes.size() < TrainFetches && ring_cycle < limit) begin
        @(ring_done);
        if (fetch_seq != seen) begin
          seen = fetch_seq;
          codes.push_back(fetch_symbols[0]);
          values.push_back({fetch_symbols[5], fetch_symbols[4], fetch_symbols[3], fetch_symbols[2], fetch_symbols[1]});
        end
      end
    join
    sample_window();
    window_kind = WinNone;
    if (codes.size() != TrainFetches)
      fail("R30", $sformatf("%0d of %0d back-to-back fetch frames answered", codes.size(), TrainFetches));
    foreach (codes[f]) begin
      if (first_done < 0 && codes[f] != RspEmpty) first_done = f;
    end
    if (first_done < 0) begin
      fail("R29", $sformatf("status answer shown by none of %0d back-to-back fetches", codes.size()));
    end else begin
      if (codes[first_done] != RspDone || !window_match(values[first_done]))
        fail("R29", $sformatf("fetch %0d of the train: answer %h %h, expected the status", first_done + 1,
                              codes[first_done], values[first_done]));
      else model.status_read_done();
      for (int f = first_done + 1; f < codes.size(); f++) begin
        if (codes[f] != codes[first_done] || values[f] != values[first_done])
          fail("R29", $sformatf("fetch %0d of the train: answer %h %h, fetch %0d showed %h %h", f + 1, codes[f],
                                values[f], first_done + 1, codes[first_done], values[first_done]));
      end
      note($sformatf("fetch train: status answer first shown by fetch %0d of %0d", first_done + 1, TrainFetches));
    end

    // the entry read right behind the train was accepted
    window_set.delete();
    window_args = '{TrainGroup, 0, 0, 0, 0};
    window_kind = WinEntry;
    sample_window();
    ring_wait(FetchDelay);
    code = RspEmpty;
    for (int n = 0; n < MaxFetches && code == RspEmpty; n++) ring_fetch(code, value);
    sample_window();
    window_kind = WinNone;
    if (code != RspDone || !window_match(value))
      fail("R29", $sformatf("entry read right after a fetch train: answer %h %h, expected the entry of group d0",
                            code, value));
    ring_wait(Settle);
  endtask

  // GROUPS
  localparam int SweepBatches = NumGroups / SweepGroups;
  localparam int SweepTimeout = 8000;

  task automatic run_sweep(int timeout);
    int limit = core_cycle + timeout;
    sweep.enabled = 1'b1;
    while (!sweep.finished() && core_cycle < limit) @(cycle_done);
    sweep.enabled = 1'b0;
    if (!sweep.finished()) fail("bench", "sweep passes did not finish");
    limit = core_cycle + 40;
    while (model.flight.size() > 0 && core_cycle < limit) @(cycle_done);
    wait_cycles(12);
  endtask

  // Each group of the sweep decided once per pass, as planned.
  function automatic void check_sweep(int prior [SweepGroups]);
    for (int i = 0; i < sweep.num_groups; i++) begin
      int g = sweep.group_id[i];
      if (decision_history[g].size() != prior[i] + sweep.pass_total[i]) begin
        fail("R10", $sformatf("group %0d decided %0d times in %0d passes", g,
                              decision_history[g].size() - prior[i], sweep.pass_total[i]));
        continue;
      end
      for (int k = 0; k < sweep.pass_total[i]; k++) begin
        if (decision_history[g][prior[i] + k] != sweep.pass_expect[i][k]) begin
          fail(sweep.pass_rule[i][k], $sformatf("group %0d pass %0d decided %0d, expected %0d", g, k + 1,
                                                decision_history[g][prior[i] + k], sweep.pass_expect[i][k]));
          break;
        end
      end
    end
  endfunction

  localparam int LoserGroup = 8'he0;

  task automatic test_groups();
    int                  prior [SweepGroups];
    int                  start = core_cycle;
    int                  c;
    logic [WordBits-1:0] loser_data  [NumSlots][NumSlots];
    logic [WordBits-1:0] winner_data [NumSlots][NumSlots];

    // every group in every bank-half, in batches that reuse the lines
    for (int b = 0; b < SweepBatches; b++) begin
      sweep.clear();
      for (int n = 0; n < SweepGroups; n++) sweep.plan_group(b * SweepGroups + n, n);
      foreach (prior[i]) prior[i] = decision_history[sweep.group_id[i]].size();
      run_sweep(SweepTimeout);
      check_sweep(prior);
    end
    note($sformatf("%0d groups, %0d marks, %0d words in %0d cycles", NumGroups, sweep.marks, sweep.words,
                   core_cycle - start));

    // the first groups after reset were never tainted
    for (int g = 0; g < 8; g++) begin
      if (decision_history[g].size() == 0 || decision_history[g][$] != DecCommit)
        fail("R23", $sformatf("group %0d did not commit after reset", g));
    end

    // a lost word taints its group, in the bank of every slot
    for (int s = 0; s < NumSlots; s++) begin
      sweep.last_data(LoserGroup + 2 * s - (SweepBatches - 1) * SweepGroups, loser_data[s]);
      sweep.last_data(LoserGroup + 2 * s + 1 - (SweepBatches - 1) * SweepGroups, winner_data[s]);
    end
    c = core_cycle + 2;
    for (int s = 0; s < NumSlots; s++) begin
      int winner = LoserGroup + 2 * s + 1;
      int loser  = LoserGroup + 2 * s;
      put(c + 2 * s, s % 4, make_word(winner, s, winner % SweepGroups, winner_data[s][s], 1'b0));
      put(c + 2 * s, 4 + (s + 2) % 4, make_word(loser, s, loser % SweepGroups, loser_data[s][s], 1'b0));
    end
    wait_cycles(2 * NumSlots + 12);
    sweep.clear();
    for (int s = 0; s < NumSlots; s++) begin
      int i = sweep.add_group(LoserGroup + 2 * s, (LoserGroup + 2 * s) % SweepGroups);
      for (int n = 0; n < 4; n++) sweep.add_plain_pass(i, loser_data[s], (s + n + 1) % NumSlots,
                                                         (n < 3) ? DecReissue : DecCommit, "R23");
    end
    foreach (prior[i]) prior[i] = (i < sweep.num_groups) ? decision_history[sweep.group_id[i]].size() : 0;
    run_sweep(SweepTimeout);
    check_sweep(prior);

    saturate_sweep();
    accum_sweep();
  endtask

  // PLACED PASSES
  // Words of many passes placed ahead: each in the first cycle from its lower
  // bound in which its slot is free, on port (slot + cycle) mod 8, so that no
  // two words meet; each mark at least two cycles after the one before, so
  // that no mark waits (R11).
  typedef struct {
    int                  slot;
    int                  line;
    logic [WordBits-1:0] data;
  } plan_word_t;

  logic [NumSlots-1:0] plan_busy [int];
  int                  plan_last_mark = -100;

  function automatic plan_word_t plan_word(int slot, int line, logic [WordBits-1:0] data);
    plan_word_t w;
    w.slot = slot;
    w.line = line;
    w.data = data;
    return w;
  endfunction

  function automatic int plan_place(int lo, int g, plan_word_t w, bit eop);
    int c = lo;
    while (plan_busy.exists(c) && plan_busy[c][w.slot]) c++;
    if (!plan_busy.exists(c)) plan_busy[c] = '0;
    plan_busy[c][w.slot] = 1'b1;
    put(c, (w.slot + c) % NumPorts, make_word(g, w.slot, w.line, w.data, eop));
    return c;
  endfunction

  // A pass of group g from cycle lo on; the last word carries the mark, at
  // least gap cycles after every other word. Returns the mark's cycle. Every
  // cycle of a slot from lo up to its last word placed is busy, so its next
  // word's search starts after that word: the same cycles as a search from
  // lo, without scanning them again for every word.
  function automatic int plan_pass(int g, int lo, plan_word_t words [$], int gap);
    int last = lo;
    int c;
    int from [NumSlots];
    foreach (from[s]) from[s] = lo;
    for (int n = 0; n + 1 < words.size(); n++) begin
      c = plan_place(from[words[n].slot], g, words[n], 1'b0);
      from[words[n].slot] = c + 1;
      if (c + gap > last) last = c + gap;
    end
    if (plan_last_mark + 2 > last) last = plan_last_mark + 2;
    c = plan_place(last, g, words[words.size() - 1], 1'b1);
    plan_last_mark = c;
    return c;
  endfunction

  function automatic void plan_shuffle(ref plan_word_t words [$]);
    for (int i = words.size() - 1; i > 0; i--) begin
      int         j = rng.below(i + 1);
      plan_word_t t = words[i];
      words[i] = words[j];
      words[j] = t;
    end
  endfunction

  // Waits for the given number of further decisions of each group.
  task automatic wait_groups(int groups [$], int prior [$], int more, int timeout, string rule);
    int limit = core_cycle + timeout;
    foreach (groups[n]) begin
      while (decision_count[groups[n]] < prior[n] + more && core_cycle < limit) @(cycle_done);
      if (decision_count[groups[n]] < prior[n] + more)
        fail(rule, $sformatf("group %0d decided %0d times, expected %0d", groups[n],
                             decision_count[groups[n]] - prior[n], more));
    end
    wait_cycles(4);
  endtask

  // SATURATION
  // Groups 0x19 + 0x20 k (k = 0 to 7), each in every bank in turn: a pass that
  // writes its line in both halves of the bank, then a pass in that bank alone
  // of SatWords words that invert every bit of the line against the first
  // (264 x 256 = 67,584 changed bits, the halves' words often in one cycle),
  // and at least four cycles later a mark word that repeats the first pass's
  // data (no change). The bank's entry passes 65,535 and must hold there; the
  // other banks add nothing, so the table's last mismatch must be 0xffff, and
  // a saturation value off by one bit shows (R16).
  localparam int SatGroup = 8'h19;
  localparam int SatCount = 8;
  localparam int SatLine  = 48;
  localparam int SatWords = 264;

  task automatic saturate_sweep();
    int          start = core_cycle;
    logic [39:0] value;
    for (int r = 0; r < NumBanks; r++) begin
      int                  groups [$];
      int                  prior [$];
      int                  mark1 [SatCount];
      logic [WordBits-1:0] first [SatCount];
      int                  lo = core_cycle + 4;
      plan_busy.delete();
      for (int k = 0; k < SatCount; k++) begin
        int         g    = SatGroup + 32 * k;
        int         bank = (k + r) % NumBanks;
        plan_word_t ws [$];
        groups.push_back(g);
        prior.push_back(decision_count[g]);
        first[k] = rng.word();
        ws.push_back(plan_word(2 * bank + 1, SatLine + k, first[k]));
        ws.push_back(plan_word(2 * bank, SatLine + k, first[k]));
        mark1[k] = plan_pass(g, lo, ws, 0);
      end
      for (int k = 0; k < SatCount; k++) begin
        int         bank = (k + r) % NumBanks;
        plan_word_t ws [$];
        for (int n = 0; n < SatWords; n++) ws.push_back(plan_word(2 * bank + n % 2, SatLine + k, ~first[k]));
        ws.push_back(plan_word(2 * bank, SatLine + k, first[k]));
        void'(plan_pass(groups[k], mark1[k] + 1, ws, 4));
      end
      wait_groups(groups, prior, 2, 2 * SatWords + 200, "R10");
      foreach (groups[k]) begin
        if (model.entry_mismatch[groups[k]] != MismatchMax)
          fail("bench", $sformatf("group %0d: model mismatch %0d, not saturated", groups[k], model.entry_mismatch[groups[k]]));
        read_entry(groups[k], ExpDone, "R16", value);
        if (value[31:16] !== 16'hffff)
          fail("R16", $sformatf("group %0d, bank %0d: last mismatch %h, expected saturated at ffff", groups[k],
                                (k + r) % NumBanks, value[31:16]));
      end
    end
    note($sformatf("saturation: %0d entries in %0d cycles", NumBanks * SatCount, core_cycle - start));
  endtask

  // ACCUMULATOR SWEEP
  // All 256 groups, 64 at a time on lines of their own. A first pass writes
  // the group's line once in every slot; a second writes one word of new
  // data. A third writes in every bank one word, in a random half, equal to
  // the first pass's, at least two cycles ahead of its mark (so it goes
  // through the entry), and the mark word does too: every bank's entry takes
  // exactly one update with eq2 true and the mismatch is not 0, so with the
  // pass count at 2 the decision must be repeat (R22 rule 2), and an equality
  // bit of any entry of any bank that is lost, inverted or read as unequal
  // turns it into a reissue (R16, R17). The last pass writes 1 to AccWordsMax
  // words of random data in each bank, each in a random half, so that every
  // bit of the low 12 of every entry of every bank is set and cleared, and
  // beside them words that invert the third pass's word in that bank (256
  // changed bits each), AccFlipBase to AccFlipBase + AccFlipSpread - 1 of
  // them less half the random count: each bank's entry ends between about
  // 12,500 and 15,000 (0x3000 to 0x3fff, bits 12 and 13 set; six standard
  // deviations of the random words' count inside) and the four banks' sum
  // below 65,535, so that a bit of any bank's entry that is lost shows in the
  // sum. The table keeps that sum as the last mismatch; each group's entry is
  // read and compared with the model (R16). Bits 14 and 15 of an entry are
  // set only by the saturation sweep's 32 entries: every entry would need
  // four reads of its own (about 600 ring cycles a group).
  localparam int AccWordsMax   = 40;
  localparam int AccFlipBase   = 50;          // 256 x 50 = 12,800 bits, the lower bound with no random word
  localparam int AccFlipSpread = 8;
  localparam int AccBankLow    = 16'h3000;    // bits 12 and 13 set

  task automatic accum_sweep();
    int          start = core_cycle;
    longint      total = 0;
    int          repeats = 0;
    logic [39:0] value;
    for (int b = 0; b < NumGroups / SweepGroups; b++) begin
      int groups [$];
      int prior [$];
      int                  mark3 [SweepGroups];
      int                  flip_slot [SweepGroups][NumBanks];    // the third pass's word in each bank
      logic [WordBits-1:0] flip_data [SweepGroups][NumBanks];
      int                  lo = core_cycle + 4;
      plan_busy.delete();
      for (int n = 0; n < SweepGroups; n++) begin
        plan_word_t          ws [$];
        logic [WordBits-1:0] first [NumSlots];
        int                  mark;
        int                  last = rng.below(NumSlots);
        groups.push_back(b * SweepGroups + n);
        prior.push_back(decision_count[b * SweepGroups + n]);
        for (int s = 0; s < NumSlots; s++) begin
          first[s] = rng.word();
          ws.push_back(plan_word(s, n, first[s]));
        end
        plan_shuffle(ws);
        mark = plan_pass(groups[n], lo, ws, 0);
        ws.delete();
        ws.push_back(plan_word(rng.below(NumSlots), n, rng.word()));
        mark = plan_pass(groups[n], mark + 1, ws, 0);
        ws.delete();
        for (int k = 0; k < NumBanks; k++) begin
          int s = 2 * k + rng.below(2);
          ws.push_back(plan_word(s, n, first[s]));
          flip_slot[n][k] = s;
          flip_data[n][k] = ~first[s];
        end
        plan_shuffle(ws);
        ws.push_back(plan_word(last, n, first[last]));
        mark3[n] = plan_pass(groups[n], mark + 1, ws, 2);
      end
      for (int n = 0; n < SweepGroups; n++) begin
        plan_word_t ws [$];
        for (int k = 0; k < NumBanks; k++) begin
          int count = 1 + rng.below(AccWordsMax);
          int flips = AccFlipBase + rng.below(AccFlipSpread) - count / 2;
          for (int m = 0; m < count; m++) ws.push_back(plan_word(2 * k + rng.below(2), n, rng.word()));
          for (int m = 0; m < flips; m++) ws.push_back(plan_word(flip_slot[n][k], n, flip_data[n][k]));
        end
        plan_shuffle(ws);
        void'(plan_pass(groups[n], mark3[n] + 1, ws, 0));
      end
      wait_groups(groups, prior, 4, 4000, "R10");
      foreach (groups[n]) begin
        if (decision_history[groups[n]][prior[n] + 2] != DecRepeat)
          fail("R22", $sformatf("group %0d: third pass repeats the first in every bank, decided %0d, expected repeat",
                                groups[n], decision_history[groups[n]][prior[n] + 2]));
        else repeats++;
        if (model.entry_mismatch[groups[n]] < NumBanks * AccBankLow || model.entry_mismatch[groups[n]] >= MismatchMax)
          fail("bench", $sformatf("group %0d: model's last mismatch %0d, outside %0d to %0d", groups[n],
                                  model.entry_mismatch[groups[n]], NumBanks * AccBankLow, MismatchMax - 1));
        read_entry(groups[n], ExpDone, "R16", value);
        total += model.entry_mismatch[groups[n]];
      end
    end
    note($sformatf("accumulator sweep: %0d groups, %0d repeats on eq2, mean last mismatch %0d, %0d cycles",
                   NumGroups, repeats, total / NumGroups, core_cycle - start));
  endtask

  // VERDICT
  task automatic finish_run();
    $display("FIGURE cycles %0d", core_cycle);
    note($sformatf("%0d decisions (commit %0d, reissue %0d, repeat %0d, limit %0d, %0d open to two codes)",
                   decision_total, model.decisions_by_code[0], model.decisions_by_code[1],
                   model.decisions_by_code[2], model.decisions_by_code[3], model.ambiguous));
    note($sformatf("worst latency %0d, %0d mark cycles, %0d errors", worst_latency, marks_seen, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model   = new();
    rng     = new(longint'(seed));
    traffic = new(longint'(seed) * 7919 + 13);
    sweep   = new(longint'(seed) * 104729 + 7);
    fork
      begin
        #(WatchdogNs);
        fail("bench", "watchdog expired");
        finish_run();
      end
    join_none
    power_up();
    case (test_name)
      "workload":   test_workload();
      "collision":  test_collision();
      "spacing":    test_spacing();
      "limits":     test_limits();
      "ring_limit": test_ring_limit();
      "busy":       test_busy();
      "readback":   test_readback();
      "reset":      test_reset();
      "reset_ring": test_reset_ring();
      "ring_hops":  test_ring_hops();
      "groups":     test_groups();
      default:      fail("bench", $sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_run();
  end

endmodule
