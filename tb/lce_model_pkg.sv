// Cycle-level reference model of the loop convergence engine.
package lce_model_pkg;

  import lce_pkg::*;

  localparam int NoCycle   = 32'h3fff_ffff;
  localparam int MismatchMax    = (1 << MisBits) - 1;
  localparam int CountMax  = 255;
  localparam int PortCount = 63;                  // pass count field of seq_data
  localparam int LineCount = 1 << LineBits;

  // First capture edge after the release that takes words.
  localparam int ReadyEdge = SweepCycles + 3;

  // Pins to XO and XO to the decision on seq_*.
  localparam int PinsToXo     = 3;
  localparam int XoToDecision = 8;

  // An overflow this many cycles after a broadcast may or may not reach its
  // decision; broadcasts after the overflow are tainted.
  localparam int OverflowSlack = 7;

  // A write of the pipeline can still land this close to a reset.
  localparam int ResetWriteBefore = 8;
  localparam int ResetWriteAfter  = 3;

  // TRI-STATE TRUTH
  typedef enum logic [1:0] {
    TriNo      = 2'd0,
    TriYes     = 2'd1,
    TriUnknown = 2'd2
  } tri_e;

  // PORT WORD
  typedef struct packed {
    logic                vld;
    logic                eop;
    logic [GrpBits-1:0]  grp;
    logic [RowBits-1:0]  row;
    logic [WordBits-1:0] data;
  } port_word_t;

  typedef port_word_t port_words_t [NumPorts];

  // ACCUMULATOR ENTRY OR SUMMARY
  typedef struct {
    int   mismatch_low;           // saturating sum of the known terms
    bit   mismatch_known;
    tri_e eq2;
    tri_e eq3;
    bit   taint;
  } acc_t;

  // DECISION IN FLIGHT
  typedef struct {
    int   grp;
    int   bcast;                  // XO cycle of the broadcast
    int   mark;                   // pins cycle of the first mark
    bit   queued;
    acc_t sum;
  } flight_t;

  // RING ANSWER WITH KNOWN BITS
  typedef struct packed {
    logic [39:0] value;
    logic [39:0] known;
  } answer_t;

  // WHAT SEQ_* MUST SHOW IN ONE CYCLE
  typedef struct {
    bit          dont_care;
    bit          vld;
    logic [15:0] data;            // decision bits from the first allowed decision
    logic [3:0]  allowed;
    int          grp;
    int          latency;
    string       rule;
  } seq_expect_t;

  // LIMIT WRITE RACE
  typedef enum logic [1:0] {
    RaceQuiet   = 2'd0,
    RaceOpen    = 2'd1,            // sent, not answered: old or new
    RaceLearned = 2'd2,            // a decision has shown the new limit
    RaceClosing = 2'd3             // answered done: old allowed for a few cycles
  } race_e;

  function automatic tri_e tri_and(tri_e a, tri_e b);
    if (a == TriNo || b == TriNo) return TriNo;
    if (a == TriUnknown || b == TriUnknown) return TriUnknown;
    return TriYes;
  endfunction

  function automatic tri_e tri_or(tri_e a, tri_e b);
    if (a == TriYes || b == TriYes) return TriYes;
    if (a == TriUnknown || b == TriUnknown) return TriUnknown;
    return TriNo;
  endfunction

  function automatic int tri_low(tri_e t);
    return (t == TriYes) ? 1 : 0;
  endfunction

  function automatic int tri_high(tri_e t);
    return (t == TriNo) ? 0 : 1;
  endfunction

  function automatic int sat_add(int a, int b, int max);
    return (a + b > max) ? max : a + b;
  endfunction

  function automatic int decide(int pc, int limit, bit taint, bit mismatch_zero, bit eq2, bit eq3);
    if (!taint && pc >= 1 && mismatch_zero) return DecCommit;
    if (!taint && ((eq2 && pc >= 2) || (eq3 && pc >= 3))) return DecRepeat;
    if (pc + 1 >= limit) return DecLimit;
    return DecReissue;
  endfunction

  function automatic acc_t acc_empty();
    acc_t a;
    a.mismatch_low   = 0;
    a.mismatch_known = 1'b1;
    a.eq2            = TriYes;
    a.eq3            = TriYes;
    a.taint          = 1'b0;
    return a;
  endfunction

  function automatic int slot_of(logic [RowBits-1:0] row);
    return 2 * row[8:7] + row[0];
  endfunction

  class lce_model;

    int cycle;                    // pins cycle of the current step

    // RESET
    bit in_reset;
    bit released;
    int release_edge;             // first edge that samples rst_n high
    int reset_edge;
    int dont_care_until;

    // SHADOW COPIES
    logic [WordBits-1:0] mem       [NumBanks][2][Copies][LineCount];
    bit                  mem_known [NumBanks][2][Copies][LineCount];
    int                  write_cycle [$];
    int                  write_addr  [$];

    // BANKS
    int   phase [NumGroups];
    acc_t acc   [NumBanks][NumGroups];

    // EOP QUEUE
    int queue_grp  [$];
    int queue_mark [$];
    int last_bcast;

    // DECISIONS
    flight_t flight [int];
    bit      open;
    flight_t open_flight;
    int      open_count;
    int      open_limit_old;
    int      open_limit_new;
    tri_e    open_overflow;
    tri_e    open_taint;
    tri_e    open_mismatch_zero;
    logic [3:0] open_allowed;
    logic [15:0] hold;

    // GROUP TABLE
    int    entry_count          [NumGroups];
    int    entry_limit          [NumGroups];
    int    entry_mismatch       [NumGroups];
    bit    entry_mismatch_known [NumGroups];
    int    entry_state          [NumGroups];
    bit    entry_state_known    [NumGroups];
    race_e limit_race           [NumGroups];
    int    limit_other          [NumGroups];
    int    limit_other_until    [NumGroups];

    // STATUS
    int overflow_first;           // XO cycle of the first overflow since reset
    bit status_spacing;
    bit status_collision;
    int status_count;
    int status_first_port;
    int status_first_slot;
    int status_first_group;

    // LOG
    logic [35:0] log_value [LogDepth];
    logic [35:0] log_known [LogDepth];
    int          log_next;

    // TEST MODE: no SRAM enabled (R4), set by the bench with its pin
    bit sram_off;

    // STATISTICS
    longint words_taken;
    int     worst_latency;
    int     decisions_by_code [4];
    int     ambiguous;            // decisions that more than one code could answer

    function new();
      cycle           = 0;
      in_reset        = 1'b0;
      released        = 1'b0;
      release_edge    = NoCycle;
      reset_edge      = -NoCycle;
      dont_care_until = NoCycle;
      foreach (mem[b, h, c, l]) begin
        mem[b][h][c][l]       = '0;
        mem_known[b][h][c][l] = 1'b0;
      end
      sram_off      = 1'b0;
      words_taken   = 0;
      worst_latency = 0;
      foreach (decisions_by_code[i]) decisions_by_code[i] = 0;
      ambiguous     = 0;
      clear_state();
    endfunction

    // STATE THAT RESET CLEARS
    function void clear_state();
      foreach (phase[g]) phase[g] = 0;
      foreach (acc[b, g]) acc[b][g] = acc_empty();
      queue_grp.delete();
      queue_mark.delete();
      last_bcast = -NoCycle;
      flight.delete();
      open = 1'b0;
      hold = '0;
      foreach (entry_count[g]) begin
        entry_count[g]          = 0;
        entry_limit[g]          = DefaultLimit;
        entry_mismatch[g]       = 0;
        entry_mismatch_known[g] = 1'b1;
        entry_state[g]          = 0;
        entry_state_known[g]    = 1'b1;
        limit_race[g]           = RaceQuiet;
        limit_other[g]          = DefaultLimit;
        limit_other_until[g]    = 0;
      end
      overflow_first     = NoCycle;
      status_spacing     = 1'b0;
      status_collision   = 1'b0;
      status_count       = 0;
      status_first_port  = 0;
      status_first_slot  = 0;
      status_first_group = 0;
      foreach (log_value[i]) begin
        log_value[i] = '0;
        log_known[i] = '1;
      end
      log_next = 0;
    endfunction

    function bit ready();
      return released && !in_reset && cycle >= release_edge + ReadyEdge;
    endfunction

    // RESET EDGES
    function void reset_assert();
      in_reset        = 1'b1;
      reset_edge      = cycle;
      dont_care_until = cycle + 5;
      for (int i = 0; i < write_cycle.size(); i++) begin
        if (write_cycle[i] >= cycle - ResetWriteBefore) forget_line(write_addr[i]);
      end
      clear_state();
    endfunction

    function void reset_release();
      in_reset     = 1'b0;
      released     = 1'b1;
      release_edge = cycle;
    endfunction

    function void forget_line(int addr);
      int bank = addr / (2 * LineCount);
      int half = (addr / LineCount) % 2;
      int line = addr % LineCount;
      for (int c = 0; c < Copies; c++) mem_known[bank][half][c][line] = 1'b0;
    endfunction

    // ONE CORE CYCLE
    // Inputs are the pins captured at the edge that ends this cycle; the result
    // is what seq_* must show in this cycle.
    function seq_expect_t step(bit rst_n, port_words_t w);
      seq_expect_t e;
      if (!rst_n && !in_reset) reset_assert();
      else if (rst_n && in_reset) reset_release();

      e = output_now();
      ingress(w);

      foreach (limit_race[g]) begin
        if (limit_race[g] == RaceClosing && cycle > limit_other_until[g]) limit_race[g] = RaceQuiet;
      end
      while (write_cycle.size() > 0 && write_cycle[0] < cycle - 2 * ResetWriteBefore) begin
        void'(write_cycle.pop_front());
        void'(write_addr.pop_front());
      end
      cycle++;
      return e;
    endfunction

    // DECISION PORT
    function seq_expect_t output_now();
      seq_expect_t e;
      e.dont_care = cycle <= dont_care_until;
      e.vld       = 1'b0;
      e.data      = hold;
      e.allowed   = '0;
      e.grp       = -1;
      e.latency   = 0;
      e.rule      = "R5";
      if (!flight.exists(cycle)) return e;

      open_flight = flight[cycle];
      flight.delete(cycle);
      evaluate();
      e.vld     = 1'b1;
      e.allowed = open_allowed;
      e.grp     = open_flight.grp;
      e.latency = cycle - open_flight.mark;
      e.rule    = open_flight.queued ? "R12" : "R5";
      for (int d = 3; d >= 0; d--) begin
        if (open_allowed[d]) e.data = seq_word(open_flight.grp, d, open_count);
      end
      return e;
    endfunction

    function logic [15:0] seq_word(int grp, int d, int pc);
      int count = (pc + 1 > PortCount) ? PortCount : pc + 1;
      return {grp[7:0], d[1:0], count[5:0]};
    endfunction

    function void limits_of(int g, output int limit_old, output int limit_new);
      limit_old = entry_limit[g];
      limit_new = limit_old;
      if (limit_race[g] == RaceOpen || limit_race[g] == RaceClosing) limit_new = limit_other[g];
    endfunction

    function logic [3:0] allowed_for(int pc, int limit, tri_e taint, tri_e mismatch_zero,
                                     tri_e eq2, tri_e eq3);
      logic [3:0] mask = '0;
      for (int t = tri_low(taint); t <= tri_high(taint); t++)
        for (int m = tri_low(mismatch_zero); m <= tri_high(mismatch_zero); m++)
          for (int a = tri_low(eq2); a <= tri_high(eq2); a++)
            for (int b = tri_low(eq3); b <= tri_high(eq3); b++)
              mask[decide(pc, limit, t, m, a, b)] = 1'b1;
      return mask;
    endfunction

    function void evaluate();
      int   g = open_flight.grp;
      tri_e state;
      tri_e eq3;
      open = 1'b1;
      open_count = entry_count[g];
      limits_of(g, open_limit_old, open_limit_new);
      if (overflow_first <= open_flight.bcast) open_overflow = TriYes;
      else if (overflow_first <= open_flight.bcast + OverflowSlack) open_overflow = TriUnknown;
      else open_overflow = TriNo;
      if (!entry_state_known[g]) state = TriUnknown;
      else state = (entry_state[g] != 0) ? TriYes : TriNo;
      open_taint = open_flight.sum.taint ? TriYes : tri_or(open_overflow, state);
      if (open_flight.sum.mismatch_low > 0) open_mismatch_zero = TriNo;
      else open_mismatch_zero = open_flight.sum.mismatch_known ? TriYes : TriUnknown;
      eq3 = (HistDepth >= 3) ? open_flight.sum.eq3 : TriNo;
      open_allowed = allowed_for(open_count, open_limit_old, open_taint, open_mismatch_zero,
                                 open_flight.sum.eq2, eq3)
                   | allowed_for(open_count, open_limit_new, open_taint, open_mismatch_zero,
                                 open_flight.sum.eq2, eq3);
      if ($countones(open_allowed) > 1) ambiguous++;
    endfunction

    // Applies the decision that the port showed (or the first allowed one).
    function void resolve(int d);
      int          g;
      int          count;
      tri_e        taint;
      tri_e        eq3;
      logic [35:0] entry;
      logic [35:0] known;
      int          cause;
      if (!open) return;
      open = 1'b0;
      g = open_flight.grp;
      if (!open_allowed[d]) begin
        for (int i = 3; i >= 0; i--) if (open_allowed[i]) d = i;
      end
      eq3 = (HistDepth >= 3) ? open_flight.sum.eq3 : TriNo;

      // what the decision tells of the limit
      if (open_limit_old != open_limit_new && limit_race[g] == RaceOpen) begin
        logic [3:0] by_old = allowed_for(open_count, open_limit_old, open_taint, open_mismatch_zero,
                                         open_flight.sum.eq2, eq3);
        logic [3:0] by_new = allowed_for(open_count, open_limit_new, open_taint, open_mismatch_zero,
                                         open_flight.sum.eq2, eq3);
        if (!by_old[d] && by_new[d]) begin
          entry_limit[g] = open_limit_new;
          limit_race[g]  = RaceLearned;
        end
      end

      taint = open_taint;
      if (d == DecCommit || d == DecRepeat) taint = TriNo;

      // table write
      entry_count[g]          = (d == DecReissue) ? ((open_count + 1 > CountMax) ? CountMax : open_count + 1) : 0;
      entry_mismatch[g]       = (open_flight.sum.mismatch_low > MismatchMax) ? MismatchMax : open_flight.sum.mismatch_low;
      entry_mismatch_known[g] = open_flight.sum.mismatch_known;
      if (open_flight.sum.taint || open_overflow == TriYes) begin
        entry_state[g]       = HistDepth;
        entry_state_known[g] = 1'b1;
      end else if (open_overflow == TriUnknown && taint != TriNo) begin
        entry_state_known[g] = 1'b0;
      end else if (taint == TriNo) begin
        entry_state[g]       = 0;
        entry_state_known[g] = 1'b1;
      end else begin
        entry_state[g] = (entry_state[g] > 0) ? entry_state[g] - 1 : 0;
      end

      // log
      if (d == DecRepeat || d == DecLimit) begin
        count = (open_count + 1 > CountMax) ? CountMax : open_count + 1;
        known = '1;
        if (d == DecLimit) cause = 3;
        else if (open_flight.sum.eq2 == TriYes && open_count >= 2) cause = 1;
        else if (open_flight.sum.eq2 == TriNo) cause = 2;
        else begin
          cause = 1;
          if (HistDepth >= 3) known[33:32] = 2'b00;
        end
        entry = {1'b1, taint == TriYes, cause[1:0], entry_mismatch[g][15:0], count[7:0], g[7:0]};
        if (taint == TriUnknown) known[34] = 1'b0;
        if (!open_flight.sum.mismatch_known) known[31:16] = '0;
        log_value[log_next] = entry;
        log_known[log_next] = known;
        log_next = (log_next + 1) % LogDepth;
      end

      hold = seq_word(g, d, open_count);
      decisions_by_code[d]++;
      if (cycle - 1 - open_flight.mark > worst_latency) worst_latency = cycle - 1 - open_flight.mark;
    endfunction

    // INGRESS, CROSSBAR, BANKS AND QUEUE
    function void ingress(port_words_t w);
      int slot_ports [NumSlots][$];
      int marks      [$];
      int xo = cycle + PinsToXo;
      int losers = 0;
      bit first_found = 1'b0;

      if (!ready()) begin
        // words the pipeline may still write while the reset acts
        if (in_reset && cycle <= reset_edge + ResetWriteAfter) begin
          for (int p = 0; p < NumPorts; p++) begin
            if (w[p].vld) forget_line(addr_of(slot_of(w[p].row) >> 1, w[p].row[0], w[p].row[6:1]));
          end
        end
        queue_step(marks, xo);
        return;
      end

      for (int p = 0; p < NumPorts; p++) begin
        bit seen = 1'b0;
        if (!w[p].vld) continue;
        slot_ports[slot_of(w[p].row)].push_back(p);
        if (!w[p].eop) continue;
        foreach (marks[i]) if (marks[i] == int'(w[p].grp)) seen = 1'b1;
        if (!seen) marks.push_back(int'(w[p].grp));
      end

      // collisions
      for (int s = 0; s < NumSlots; s++) begin
        if (slot_ports[s].size() < 2) continue;
        losers += slot_ports[s].size() - 1;
        if (!first_found && !status_collision) begin
          status_first_port  = slot_ports[s][1];
          status_first_slot  = s;
          status_first_group = int'(w[slot_ports[s][1]].grp);
        end
        first_found = 1'b1;
        if (slot_ports[s].size() >= 3) note_overflow(xo);
      end
      if (losers > 0) begin
        status_collision = 1'b1;
        status_count     = sat_add(status_count, losers, MismatchMax);
      end

      // winners, then the losers' taint
      for (int s = 0; s < NumSlots; s++) begin
        int p;
        if (slot_ports[s].size() == 0) continue;
        p = slot_ports[s][0];
        word_terms(s >> 1, s & 1, int'(w[p].row[6:1]), int'(w[p].grp), w[p].data);
        words_taken++;
        if (slot_ports[s].size() >= 2) acc[s >> 1][int'(w[slot_ports[s][1]].grp)].taint = 1'b1;
      end

      queue_step(marks, xo);
    endfunction

    function int addr_of(int bank, int half, int line);
      return (bank * 2 + half) * LineCount + line;
    endfunction

    function void word_terms(int bank, int half, int line, int g, logic [WordBits-1:0] data);
      int   current  = phase[g];
      int   previous = (current + Copies - 1) % Copies;
      int   second   = (current + Copies - 2) % Copies;
      int   third    = (current + Copies - 3) % Copies;
      acc_t a        = acc[bank][g];
      tri_e eq;

      // R4: with test_mode high the copies read are undefined and the write is lost
      if (sram_off) begin
        a.mismatch_known = 1'b0;
        a.eq2            = tri_and(a.eq2, TriUnknown);
        a.eq3            = tri_and(a.eq3, TriUnknown);
        acc[bank][g]     = a;
        return;
      end

      if (mem_known[bank][half][previous][line]) begin
        a.mismatch_low = sat_add(a.mismatch_low, $countones(data ^ mem[bank][half][previous][line]), MismatchMax);
      end else begin
        a.mismatch_known = 1'b0;
      end

      if (!mem_known[bank][half][second][line]) eq = TriUnknown;
      else eq = (data == mem[bank][half][second][line]) ? TriYes : TriNo;
      a.eq2 = tri_and(a.eq2, eq);

      if (HistDepth >= 3) begin
        if (!mem_known[bank][half][third][line]) eq = TriUnknown;
        else eq = (data == mem[bank][half][third][line]) ? TriYes : TriNo;
        a.eq3 = tri_and(a.eq3, eq);
      end
      acc[bank][g] = a;

      mem[bank][half][current][line]       = data;
      mem_known[bank][half][current][line] = 1'b1;
      write_cycle.push_back(cycle);
      write_addr.push_back(addr_of(bank, half, line));
    endfunction

    function void note_overflow(int xo);
      if (overflow_first == NoCycle) overflow_first = xo;
    endfunction

    // The queue is a register FIFO: an entry can leave from the cycle after it
    // was written, and arriving marks see the queue as it stands, the head that
    // leaves in this cycle included, for merging; for room they see it without
    // that head, whose entry is free for marks of the same cycle (R12, R13).
    function void queue_step(int marks [$], int xo);
      bit spacing_ok = last_bcast <= xo - 2;
      int start_size = queue_grp.size();
      int leaving    = (start_size > 0 && spacing_ok) ? 1 : 0;

      if (start_size == 0 && marks.size() == 1 && spacing_ok) begin
        broadcast(marks[0], cycle, 1'b0, xo);
        return;
      end

      foreach (marks[i]) begin
        bit merged = 1'b0;
        status_spacing = 1'b1;
        foreach (queue_grp[j]) if (queue_grp[j] == marks[i]) merged = 1'b1;
        if (merged) continue;
        if (queue_grp.size() - leaving >= EopQueueDepth) begin
          note_overflow(xo);
          continue;
        end
        queue_grp.push_back(marks[i]);
        queue_mark.push_back(cycle);
      end

      if (start_size > 0 && spacing_ok) begin
        int g = queue_grp.pop_front();
        int m = queue_mark.pop_front();
        broadcast(g, m, 1'b1, xo);
      end
    endfunction

    function void broadcast(int g, int mark, bit queued, int xo);
      flight_t f;
      acc_t    s = acc_empty();
      for (int b = 0; b < NumBanks; b++) begin
        s.mismatch_low   = sat_add(s.mismatch_low, acc[b][g].mismatch_low, MismatchMax);
        s.mismatch_known = s.mismatch_known && acc[b][g].mismatch_known;
        s.eq2            = tri_and(s.eq2, acc[b][g].eq2);
        s.eq3            = tri_and(s.eq3, acc[b][g].eq3);
        s.taint          = s.taint || acc[b][g].taint;
        acc[b][g]        = acc_empty();
      end
      phase[g] = (phase[g] + 1) % Copies;
      f.grp    = g;
      f.bcast  = xo;
      f.mark   = mark;
      f.queued = queued;
      f.sum    = s;
      flight[xo + XoToDecision] = f;
      last_bcast = xo;
    endfunction

    // RING ANSWERS
    function answer_t status_answer();
      answer_t a;
      a.value        = '0;
      a.known        = '1;
      a.value[0]     = ready();
      a.value[1]     = overflow_first != NoCycle;
      a.value[2]     = status_spacing;
      a.value[3]     = status_collision;
      a.value[7:4]   = log_next[3:0];
      a.value[23:8]  = status_count[15:0];
      a.value[26:24] = status_first_port[2:0];
      a.value[29:27] = status_first_slot[2:0];
      a.value[39:32] = status_first_group[7:0];
      return a;
    endfunction

    function void status_read_done();
      status_spacing     = 1'b0;
      status_collision   = 1'b0;
      status_count       = 0;
      status_first_port  = 0;
      status_first_slot  = 0;
      status_first_group = 0;
    endfunction

    function answer_t log_answer(int index);
      answer_t a;
      a.value = {4'b0, log_value[index % LogDepth]};
      a.known = {4'hf, log_known[index % LogDepth]};
      return a;
    endfunction

    function answer_t entry_answer(int g);
      answer_t a;
      a.value = {6'b0, entry_state[g][1:0], entry_mismatch[g][15:0], entry_limit[g][7:0], entry_count[g][7:0]};
      a.known = '1;
      if (!entry_state_known[g]) a.known[33:32] = '0;
      if (!entry_mismatch_known[g]) a.known[31:16] = '0;
      if (limit_race[g] == RaceOpen) a.known[15:8] = '0;
      return a;
    endfunction

    function answer_t readback_answer(int bank, int copy, int half, int line, int word);
      answer_t a;
      a.value = {8'b0, mem[bank][half][copy][line][32 * word +: 32]};
      a.known = mem_known[bank][half][copy][line] ? '1 : {8'hff, 32'b0};
      return a;
    endfunction

    // A limit write races the group's decisions until its answer is seen.
    function void limit_write_sent(int g, int limit);
      int value = (limit == 0) ? 1 : limit;
      if (value == entry_limit[g]) return;
      limit_race[g]  = RaceOpen;
      limit_other[g] = value;
    endfunction

    // Returns 0 when the decisions already showed a limit that the answer rejects.
    function bit limit_write_answered(int g, int limit, bit done);
      int value = (limit == 0) ? 1 : limit;
      bit learned = limit_race[g] == RaceLearned;
      if (!done) begin
        limit_race[g] = RaceQuiet;
        return !learned;
      end
      if (learned || value == entry_limit[g]) begin
        entry_limit[g] = value;
        limit_race[g]  = RaceQuiet;
        return 1'b1;
      end
      limit_other[g]       = entry_limit[g];
      entry_limit[g]       = value;
      limit_race[g]        = RaceClosing;
      limit_other_until[g] = cycle + 2;
      return 1'b1;
    endfunction

  endclass

endpackage
