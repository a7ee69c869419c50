Interface and function
======================

The loop convergence engine decides, after each evaluation pass of a loop
group, whether the group has settled. Cut values arrive on eight 256-bit
ingress ports, are routed by the crossbar partition to four shadow bank
partitions that keep the last ``HistDepth`` + 1 passes of every row, and are
compared there with the previous pass and the pass before. At each end of
pass the controller in the top combines the four bank summaries with the
group's table entry and sends one decision to the step sequencer. A daisy
chained control ring on its own clock sets pass limits and reads status,
the oscillation log, table entries and the shadow copies.

This document fixes what is seen at the ports and registers. The rules are
numbered (R1, R2, ...) and the testbench checks each of them against the
reference model. Sizes come from the package ``lce_pkg`` and are quoted for
``HistDepth`` = 2.

1. Clocks, reset and modes
--------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - ``clk``
     - 1.111 ns (900 MHz) in func, or any longer period up to 10 ns; 10 ns
       in scan shift
     - every partition, the ports, the controller, all SRAMs
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - the ring node in the top only

``rst_n`` is active low and asynchronous to both clocks. It is synchronised
into each clock domain by two flip-flops, and every flip-flop behind it uses a
synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one.
The synchronised core reset reaches each partition's ``rst_n`` port through a
register of its own in the top (the reset pipeline), and each partition
registers it once more before use. The banks and the crossbar therefore
leave reset in the same cycle, two ``clk`` cycles after the controller.

* R1. ``rst_n`` must stay low for at least 4 ``ring_clk`` periods (40 ns in
  functional mode) with both clocks running. This covers the two-flop
  synchroniser of the slower domain, the reset pipeline and the partitions'
  own reset register, and one cycle of margin.
* R2. Reset empties every pipeline, invalidates every accumulator entry,
  returns every copy index to 0, clears the oscillation log and its next
  index, the status flags, the pending limit write and the ring's answer
  register, and puts the ring parser in its idle state. SRAM contents are
  kept and are stale; a word captured on edge 0 of R6 or earlier has written
  its line.
* R3. Both domains share one reset pin, so neither can be reset alone. A
  command still in flight when the ring domain enters reset is dropped, and
  its answer is lost. While the core domain is in reset and the ring domain
  is not, the ring node still parses frames, and a command's request waits
  in the synchroniser and is served after the core's reset ends. While the
  ring domain is in reset ``ring_out`` is 0x00 and ``ring_in`` is ignored.
  Counting from the first ``ring_clk`` edge at which the ring synchroniser's
  first stage samples ``rst_n`` high as edge 0, ``ring_out`` is 0x00 until
  edge 2, and the node takes ``ring_in`` from edge 2 on.

Modes (SDC variable ``SIGNOFF_MODE``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - ``clk`` 1.111 ns, ``ring_clk`` 10 ns
     - 0
     - 0
   * - ``shift``
     - both 10 ns
     - 1
     - 1

* R4. Every flip-flop is a scan flip-flop. ``scan_en`` selects the scan input
  and enables every clock gate (test enable pin). ``test_mode`` holds the
  chip enable of every SRAM low. Chains are per clock and never cross clocks.
  The ASAP7 scan flip-flop has only an inverted output, so a chain inverts
  the data once per flip-flop.
* R4a. ``scan_en`` and ``test_mode`` change only while both clocks run at
  the 10 ns shift period, and each change settles a whole shift period
  before the next rising edge of ``clk``: scan capture is at the shift
  rate, with no at-speed launch or capture (Requirements, modes: functional
  and scan shift at 100 MHz).

2. Top ports (``lce_top``)
--------------------------

``k`` is 0 to 3. Port index ``p`` is ``k`` for ``north{k}`` and ``4 + k`` for
``south{k}``; it sets the collision priority.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (func)
     - Meaning
   * - ``north{k}_vld``, ``south{k}_vld``
     - in
     - 1
     - clk
     - 450 ps input delay
     - word valid
   * - ``north{k}_data``, ``south{k}_data``
     - in
     - 256
     - clk
     - 450 ps
     - one half row of cut values
   * - ``north{k}_grp``, ``south{k}_grp``
     - in
     - 8
     - clk
     - 450 ps
     - loop group
   * - ``north{k}_row``, ``south{k}_row``
     - in
     - 9
     - clk
     - 450 ps
     - {bank[1:0], line[5:0], half}
   * - ``north{k}_eop``, ``south{k}_eop``
     - in
     - 1
     - clk
     - 450 ps
     - end of pass of ``_grp``, qualified by ``_vld``
   * - ``seq_vld``
     - out
     - 1
     - clk
     - 555 ps output delay
     - decision valid, one cycle
   * - ``seq_data``
     - out
     - 16
     - clk
     - 555 ps
     - {grp[7:0], decision[1:0], pass_count[5:0]}
   * - ``ring_in``
     - in
     - 8
     - ring_clk
     - 4 ns
     - ring symbols from the west
   * - ``ring_out``
     - out
     - 8
     - ring_clk
     - 4 ns
     - ring symbols to the next engine
   * - ``clk``, ``ring_clk``, ``rst_n``
     - in
     - 1
     -
     -
     - clocks and reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - static in each mode
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 48
     - shift
     - 4 ns
     - chain ends: [7:0] the top's own (bit 7 on ``ring_clk``), [15:8]
       ``u_xbar``, [23:16] ``u_bank0`` up to [47:40] ``u_bank3``

Decision codes: 0 commit, 1 reissue, 2 oscillation by repeat, 3 oscillation
by limit. The pass count on the port is the number of passes that the
decision covers, the table's count plus one, saturated at 63.

Every data output, at the top and at the partitions, holds its last value
while its valid is low. ``seq_data`` is 0 after reset until the first
decision, and ``ring_out`` is defined in every cycle. A partition's data
outputs are not reset and are undefined until their first valid cycle, since
nothing reads them before it.

3. Partition ports
------------------

The partitions run on ``clk`` alone. Every output of a partition is driven
straight from a flip-flop. Port budgets are given in the budgets document.

``lce_xbar`` (one instance ``u_xbar``):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, synchronised reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - scan
   * - ``north_vld``, ``north_eop``
     - in
     - 4
     - bit ``k`` from port ``north{k}`` (P stage)
   * - ``north_data``
     - in
     - 1024
     - port ``k`` at [256k+255:256k]
   * - ``north_grp``, ``north_row``
     - in
     - 32, 36
     - port ``k`` at [8k+7:8k] and [9k+8:9k]
   * - ``south_*``
     - in
     - as north
     - ports ``south{k}``
   * - ``slot_vld``
     - out
     - 8
     - slot ``s`` = 2 * bank + half holds a word (XO stage)
   * - ``slot_data``
     - out
     - 2048
     - slot ``s`` at [256s+255:256s]
   * - ``slot_grp``, ``slot_line``
     - out
     - 64, 48
     - slot ``s`` at [8s+7:8s] and [6s+5:6s]
   * - ``slot_lose_vld``, ``slot_lose_grp``
     - out
     - 8, 64
     - group of the first losing word at slot ``s``
   * - ``eop_vld``, ``eop_grp``
     - out
     - 1, 8
     - end-of-pass broadcast, aligned with the slot words
   * - ``coll_vld``
     - out
     - 1
     - a collision happened in this cycle
   * - ``coll_port``, ``coll_slot``, ``coll_grp``
     - out
     - 3, 3, 8
     - the first loser of the lowest slot that had one
   * - ``coll_count``
     - out
     - 3
     - losing words in this cycle
   * - ``ovf_vld``
     - out
     - 1
     - a second loser at one slot, or a full EOP queue
   * - ``spacing_err``
     - out
     - 1
     - an end-of-pass mark had to wait in the queue

``lce_bank`` (four instances ``u_bank0`` to ``u_bank3``, west to east). ``h``
is the half, 0 or 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, synchronised reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - scan
   * - ``slot_vld``, ``slot_data``
     - in
     - 2, 512
     - half ``h`` at bit ``h`` and [256h+255:256h], from the crossbar
   * - ``slot_grp``, ``slot_line``
     - in
     - 16, 12
     - half ``h`` at [8h+7:8h] and [6h+5:6h]
   * - ``slot_lose_vld``, ``slot_lose_grp``
     - in
     - 2, 16
     - group to taint
   * - ``eop_vld``, ``eop_grp``
     - in
     - 1, 8
     - end-of-pass broadcast
   * - ``sum_vld``, ``sum_grp``
     - out
     - 1, 8
     - summary at end of pass
   * - ``sum_mismatch``
     - out
     - 16
     - changed bits against the previous pass, saturating
   * - ``sum_eq``
     - out
     - ``HistDepth`` - 1
     - bit 0: every word equal to pass - 2; bit 1 (``HistDepth`` 3): to
       pass - 3
   * - ``sum_taint``
     - out
     - 1
     - a word of the group was lost in this pass
   * - ``rb_req``
     - in
     - 1
     - readback request, one cycle
   * - ``rb_copy``, ``rb_half``, ``rb_line``, ``rb_word``
     - in
     - 2, 1, 6, 3
     - what to read, held with ``rb_req``
   * - ``rb_ack``, ``rb_busy``, ``rb_data``
     - out
     - 1, 1, 32
     - answer, one cycle; ``rb_busy`` when no free cycle came

4. Pipeline
-----------

Cycle ``n`` means that the word is on the top's pins in cycle 0 and is held by
the stage's register in cycle ``n``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Register
     - Contents
   * - 1
     - P
     - top, under the pins
     - port word, ``_vld`` and a copy of ``ready`` per port, equal to the
       controller's in every cycle but the first of a reset (R6); clock
       gated on ``_vld``
   * - 2
     - XI
     - ``lce_xbar`` input
     - port words
   * - 3
     - XO
     - ``lce_xbar`` output
     - slot winners, losers, EOP broadcast, collision events
   * - 4
     - BI
     - ``lce_bank`` input
     - slot words; drive SRAM address, data, chip and write enables
   * - 5
     - S
     - SRAM, bank
     - copies read; new word and copy selects held beside them
   * - 6
     - C
     - bank
     - registered compare: 16 partial mismatch counts and equality per
       slot
   * - 7
     - M
     - bank
     - increment per slot (10 bits): the slot's mismatch count, plus the
       other slot's when both carry one group (R17); inequality bits
   * - 8
     - A
     - bank
     - accumulator update, each entry adding its increment in place;
       summary register from the broadcast group's entry and the increments
   * - 9
     - T
     - top, one register set per bank along the strip
     - the bank's summary as sent (mismatch, equality, taint); the wire from
       the bank has this cycle to itself
   * - 10
     - D
     - top, controller
     - the four summaries with a zero flag per bank; group table read on
       this edge; the mismatch sum is formed in this cycle
   * - 11
     - Q
     - top, controller
     - decision register drives ``seq_*``; table written on this edge;
       mismatch sum held for the log

* R5. Port word to registered compare is 6 cycles for all 32 port-bank pairs.
  End-of-pass word to decision on ``seq_*`` is 11 cycles when the mark does
  not wait in the queue (R12). Throughput is 8 words (2,048 cut bits) per
  cycle with no stall.

5. Function
-----------

Ingress and crossbar
~~~~~~~~~~~~~~~~~~~~

* R6. A word with ``_vld`` high is taken when ``ready`` is 1 in the P stage;
  before that every word and every end-of-pass mark is discarded. ``ready``
  rises when the table sweep after reset ends (R20). Each port's P stage
  keeps a copy of ``ready``, loaded from the controller's next value, which
  does not take the reset. The copy equals the controller's ``ready`` in
  every cycle but the first cycle of a reset, in which it may still be 1.
  Counting from the first ``clk`` edge at which the synchroniser's first
  stage samples ``rst_n`` low as edge 0, the controller's ``ready`` falls on
  edge 2, the copies on edge 3, and the partitions' reset (section 1) clears
  the crossbar's input stage from edge 4 on. A word captured on edge 3,
  which only the copies take, is therefore dropped, and no word or mark
  captured on edge 1 or later writes a shadow line or reaches a decision.
* R7. The word goes to slot ``2 * row[8:7] + row[0]`` and line ``row[6:1]``.
  Every slot takes at most one word a cycle.
* R8. Two or more words for one slot in one cycle are a collision. The
  lowest port index wins and is written. The group of the second lowest is
  forwarded beside the winner as ``slot_lose_*`` and taints that group in
  every bank (R17). A third word for one slot in one cycle sets the overflow
  flag (R23).
* R9. The collision event of a cycle reports the number of losing words and
  the first loser (port, slot, group) of the lowest slot that had one. The
  controller counts the losers (16 bits, saturating) and keeps the first
  collision since the last status read.
* R10. An end-of-pass mark is ``_eop`` with ``_vld``. The crossbar merges the
  marks of the eight ports into one broadcast ``eop_vld``, ``eop_grp``, which
  reaches the four banks and the controller in the same cycle as the slot
  words that arrived with it.
* R11. Marks of one group in one cycle count as one mark. A mark is issued in
  its own cycle when the queue is empty, it is the only group marked in that
  cycle and the previous broadcast is at least two cycles old. When two or
  more groups are marked in one cycle, none is issued in that cycle; they
  enter the queue, and the head leaves in the next cycle at the earliest.
* R12. Every other mark waits in a queue of 8 entries, in arrival order and,
  within a cycle, in port order. A mark of a group that is already queued
  merges into that entry, and a mark of the group that leaves the queue in
  its cycle merges into that broadcast and does not wait. The head leaves in
  the first cycle in which the previous broadcast is at least two cycles old;
  the entry that leaves is free for marks of the same cycle. ``spacing_err``
  is raised, and the sticky spacing flag set, in every cycle in which a mark
  is not part of that cycle's broadcast (it waits, merges into a waiting
  entry, or is dropped). A decision behind a waiting mark may exceed the
  latency of R5.
* R13. A mark that finds the queue full (8 distinct groups waiting after the
  head that leaves in that cycle, counting the marks before it in port
  order) cannot be kept: it sets the overflow flag, which taints every later
  decision (R23).
  Words and marks after it are still routed.

Shadow banks
~~~~~~~~~~~~

* R14. Each bank keeps a copy index ``phase[g]`` for every group, 0 to
  ``HistDepth``, reset to 0 by ``rst_n`` only. A word of group ``g`` writes its
  line into copy ``phase[g]`` of its half and reads the same line from copies
  ``phase[g] - 1`` (previous pass) and ``phase[g] - 2`` (pass before), modulo
  ``HistDepth`` + 1. At ``HistDepth`` 3 copy ``phase[g] - 3`` is read too.
  ``phase[g]`` advances by one at each broadcast of ``g``, after that cycle's
  words.
* R15. A word's terms are its mismatch count, popcount(new XOR previous
  pass), and its equality bits, new equal to pass - 2 (``eq2``) and, at
  ``HistDepth`` 3, to pass - 3 (``eq3``).
* R16. Each bank accumulates per group the mismatch (16 bits, saturating),
  the AND of each equality bit and the OR of the taint. An entry that has not
  been written since the last broadcast of its group reads as mismatch 0,
  equal and untainted.
* R17. Updates of one group from both halves in one cycle merge into one
  write (acc + m0 + m1, equality ANDed). Updates in consecutive cycles see
  each other. A slot's ``lose`` group is tainted in the same cycle as the
  slot's word.
* R18. The words of a group that arrive in the same cycle as its broadcast
  belong to the pass that ends; later ones belong to the next pass. At the
  broadcast each bank sends the summary of that group, including that cycle's
  terms, and invalidates the entry, so the four summaries reach the
  controller in the same cycle.
* R19. Shadow readback reads one 32-bit word (``rb_word``, bits
  [32w+31:32w]) of one line of physical copy ``rb_copy`` of one half. A
  request in cycle r is taken when no earlier request is unanswered and is
  ignored otherwise. The bank uses the first cycle u of r+1 to r+64 in which
  that half's slot is idle at the BI stage and answers with ``rb_ack`` and
  ``rb_data`` in cycle u+2. If no such cycle comes, it answers with
  ``rb_ack`` and ``rb_busy`` in cycle r+65 and ``rb_data`` keeps its value.
  A copy number above ``HistDepth`` reads as 0. Readback is not guaranteed
  under sustained full-rate traffic.

Controller
~~~~~~~~~~

The group table is one ``fakeram7_256x34`` with one port and no write mask.
Entry ``g`` holds pass count (8 bits), pass limit (8 bits), last mismatch
(16 bits) and the taint count (2 bits), as {state[33:32], mismatch[31:16],
limit[15:8], count[7:0]}. The controller is its only writer.

* R20. After reset the controller writes every entry to count 0, limit
  ``DefaultLimit`` (32), mismatch 0, taint count 0, one entry a cycle, in 256
  cycles. ``ready`` then rises and stays until the next reset. Counting from
  the first ``clk`` edge at which the synchroniser's first stage samples
  ``rst_n`` high as edge 0, a word on the pins is accepted when it is
  captured at edge 259 or later and discarded at edge 258 or earlier.
* R21. For a broadcast at XO in cycle 3 the entry is read on edge 10 and
  written on edge 11, the decision edge. Broadcasts are at least two cycles
  apart, so one broadcast's write never meets another's read. Each bank's
  summary is registered as sent on edge 9 (T), and the four on edge 10 (D),
  with a zero flag per bank. The saturating sum of their mismatches is
  formed in cycle 10, beside the table read, and goes only to the stored
  entry and the log; the decision takes the zero flags.
* R22. The decision, with ``pc`` the stored count, ``L`` the limit (or the
  pending limit of R26), the mismatch the saturating sum of the four
  summaries, equality the AND and taint the OR of the four summaries, taken in
  this order:

  1. commit, when not tainted, ``pc`` >= 1 and the mismatch is 0;
  2. oscillation by repeat, when not tainted and (``eq2`` and ``pc`` >= 2, or
     ``eq3`` and ``pc`` >= 3);
  3. oscillation by limit, when ``pc`` + 1 >= ``L``;
  4. reissue otherwise.

  Commit and both oscillations store count 0; reissue stores ``pc`` + 1,
  saturating at 255. The mismatch sum is stored as last mismatch.
* R23. A decision is tainted when a summary carries taint, when the overflow
  flag is set, or when the stored taint count is not 0. A summary taint or the
  overflow flag stores ``HistDepth`` as the taint count; otherwise a count that
  is not 0 falls by one. The overflow flag taints every decision whose
  broadcast is in the cycle of the overflow or later; a broadcast up to 7
  cycles earlier may be tainted or not.
* R24. Each oscillation is logged in a 16-entry log in flip-flops, the oldest
  overwritten: {valid[35], taint[34], cause[33:32], mismatch[31:16],
  count[15:8], group[7:0]}, where cause is 1 for repeat on ``eq2``, 2 for
  repeat on ``eq3`` and 3 for the limit, count is ``pc`` + 1 saturating at 255
  and taint is the decision's. The entry is written on edge 12, one cycle
  after the decision edge. When both ``eq2`` and ``eq3`` hold, the cause is 1.
* R25. A limit of 0 is stored as 1. The range is 1 to 255.
* R26. A ring limit write goes to one pending register (group, limit) and is
  answered at once: done when the register was free, busy when it was
  occupied. An EOP read of the pending group uses the pending limit, and its
  decision write stores it and frees the register. Otherwise the register is
  drained by a read and a later write in free table cycles, and the write is
  dropped if a decision has freed the register in between. Every decision
  whose table read comes after the write's answer uses the new limit.
* R27. A table cycle is free when no EOP read, decision write, sweep write or
  drain uses it. A ring entry read tries the table in the cycle in which it
  reaches the core and in each of the next 63 cycles, then answers busy. It shows the pending limit when its group is
  pending.

Each bank's ``rb_copy``, ``rb_half``, ``rb_line`` and ``rb_word`` come from
a register of its own in the controller, loaded on the edge that raises that
bank's ``rb_req`` from the bank's own copy of the command's op and argument,
which is taken one cycle after the command's own copy. The fields are held
while ``rb_req`` is high (section 3) and keep their value until the next
readback of that bank. The controller registers each bank's ``rb_ack``,
``rb_busy`` and ``rb_data`` as they arrive, one set per bank, and takes the
answer from that set in the next cycle.

Core-side latency of a ring command, counting the cycle in which the
synchronised request starts the command as cycle ``s``; the acknowledge then
crosses to the ring domain (R29):

.. list-table::
   :header-rows: 1

   * - Command
     - ``rb_req`` at the bank
     - Acknowledge high from cycle
   * - write pass limit, read oscillation log, read status
     - none
     - ``s`` + 2
   * - read group entry
     - none
     - two cycles after its table read (R27), ``s`` + 3 at the earliest
   * - shadow readback
     - ``s`` + 3
     - ``a`` + 2, where ``a`` is the cycle of the bank's ``rb_ack`` (R19);
       ``s`` + 8 when the bank's first cycle is idle

6. Control ring
---------------

The ring carries one 8-bit symbol per ``ring_clk`` cycle from ``ring_in``
(west) to ``ring_out`` (east) through one register stage in each engine. The
symbol 0x00 is idle. A frame starts with a header symbol ``{1, op[2:0],
hop[3:0]}`` and has a length set by its op.

* R28. Each engine forwards every header with ``hop`` decremented by one
  (modulo 16). The engine that receives ``hop`` 0 is addressed and acts on the
  frame. Payload symbols are forwarded unchanged, except those of a fetch
  frame addressed to the engine. A ring holds at most 16 engines, the first
  after the host receiving ``hop`` 0.
* R29. An addressed command is passed to the core domain by a four-phase
  request and acknowledge through two-flop synchronisers. A command is
  accepted or ignored at its header symbol; it is ignored while the previous
  command's request or acknowledge is high in the ring domain, and the spare
  op follows the same rule, raises no request and is answered at once
  (rejected, value 0). Accepting a command clears the answer to code 0x00
  and value 0, so fetches show 0x00 until its own answer is ready. The
  answer is kept until the next command is accepted. An answer that arrives
  while an addressed fetch passes is taken after that fetch. A command whose
  header follows the last symbol of the fetch frame that showed the
  previous command's answer is accepted.
* R30. A fetch frame addressed to the engine has its six payload symbols
  replaced by the answer: the code, then the 40-bit answer value, low byte
  first. The code is 0x00 when no answer is ready, 0x01 done, 0x02 busy (retry),
  0x03 rejected (spare op). Busy answers and limit writes carry value 0, and
  answer bits that the tables below do not list read as 0. Between frames a
  symbol with bit 7 low is forwarded unchanged.

.. list-table::
   :header-rows: 1

   * - Op
     - Command
     - Symbols after the header
     - Answer value
   * - 0
     - none
     - none
     - no answer; the frame is only forwarded
   * - 1
     - write pass limit
     - group, limit
     - none; code done or busy (R26)
   * - 2
     - read group entry
     - group
     - [33:0] the entry, with the pending limit (R27)
   * - 3
     - read oscillation log
     - index (bits [3:0])
     - [35:0] the log entry (R24)
   * - 4
     - read status
     - none
     - see below, at once
   * - 5
     - shadow readback
     - {bank[1:0], copy[1:0], half, word[2:0]}, {0, 0, line[5:0]}
     - [31:0] the word, or code busy (R19)
   * - 6
     - fetch
     - six symbols, sent as 0x00
     - code and value of the last command
   * - 7
     - spare
     - none
     - code rejected

Status value:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Cleared
   * - [0]
     - ``ready``
     - read only
   * - [1]
     - overflow
     - by ``rst_n`` only
   * - [2]
     - spacing error
     - by the status read
   * - [3]
     - collision
     - by the status read
   * - [7:4]
     - next log index
     - read only
   * - [23:8]
     - collision count, saturating
     - by the status read
   * - [26:24]
     - first collision port
     - by the status read
   * - [29:27]
     - first collision slot
     - by the status read
   * - [39:32]
     - first collision group
     - by the status read

* R31. Status and log reads answer from flip-flops within the handshake,
  whatever the traffic. Entry reads and readback use free cycles only and
  never delay an end-of-pass.

7. Where requests meet
----------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - slot
     - several port words in one cycle
     - lowest port wins, R8
   * - EOP broadcast
     - marks closer than two cycles
     - queued in arrival and port order, R12
   * - accumulator entry
     - both halves, a taint and a broadcast of one group in one cycle
     - merged into one write, summary includes all of them, R17 and R18
   * - group table
     - EOP read, decision write, sweep, drain, ring read
     - in this order of priority; EOP read and decision write never meet, R21
       and R27
   * - pending limit
     - a second limit write before the first drains
     - the second answers busy, R26
   * - bank SRAM
     - slot word and readback
     - the slot word wins, R19
   * - ring node
     - a command while one is in flight
     - the new command is ignored, R29
   * - status
     - a status read and a collision, spacing or overflow event in one cycle
     - the read shows the status before the event; the next read reports it,
       R9
