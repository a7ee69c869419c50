Design review
=============

The plan was reviewed twice before the RTL was written, each time against the
statement of work alone, by working concrete cases through it. Each row gives
the failing case as found, its severity, the change that answers it (a rule of
Interface and function, or a floorplan decision of the implementation plan)
and the bench run, assertion or flow run that covers it. Bench runs are named
by their plusargs (``test=NAME``). A run marked "would fail without the fix"
was written so that the case of the finding occurs in it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The single-port group table is read when the EOP is known and written
       at the decision; at 2-cycle EOP spacing one EOP's write meets the
       next one's read, so a pass count update is lost.
     - serious
     - Read on edge 10, write on edge 11, EOPs at least 2 cycles apart (R21).
     - ``workload`` and ``busy``, EOPs every 2 cycles with every decision
       checked; would fail without the fix.
   * - DR-2
     - A ring limit write done as its own read-modify-write between the
       controller's read and write is overwritten by the decision write.
     - serious
     - The controller is the only writer; limit writes are posted to a
       pending register with bypass and drain (R26).
     - ``ring_limit``, a write at every offset from -2 to +12 cycles around an
       EOP of its group; would fail without the fix.
   * - DR-3
     - Both halves of one line of one group arrive together; two separate
       accumulator writes keep one, and the group can commit while changing.
     - serious
     - Same-group updates merge into one write; the EOP summary includes the
       cycle's terms (R17, R18).
     - ``workload``, both halves of a line together and apart; would fail
       without the fix.
   * - DR-4
     - At ``HistDepth`` 3 one ANDed equality bit reports a false repeat (A, B,
       V after an old V) and misses A, B, A, B.
     - serious
     - Separate ``eq2`` and ``eq3`` bits and the rule order of R22; the log
       records which.
     - ``limits`` checks repeat on ``eq2`` at ``pc`` >= 2. At ``HistDepth`` 2,
       the chosen depth, ``eq3`` is not built and the case cannot occur; no
       run exercises the ``HistDepth`` 3 path.
   * - DR-5
     - Under full-rate traffic a readback or table read that waits for an
       idle cycle never completes and blocks every later ring command.
     - serious
     - Status and log answer from flip-flops at once; table and SRAM accesses
       answer busy after ``BusyBound`` (R19, R27, R31).
     - ``busy``, under sustained full rate with EOPs every 2 cycles; would
       hang without the fix.
   * - DR-6
     - Two marks one cycle apart: dropping one leaves its group open and the
       sequencer waits for ever.
     - serious
     - Marks are queued, merged by group and never dropped while the queue
       has room; a full queue sets overflow (R11 to R13).
     - ``spacing``, marks in consecutive cycles and 8 in one cycle, every
       decision checked; would fail without the fix.
   * - DR-7
     - A collision drops a word whose pass still closes, so the group commits
       on a stale row and poisons the next passes.
     - serious
     - The first loser's group is tainted; the taint count covers
       ``HistDepth`` further passes; a second loser sets overflow (R8, R17,
       R23).
     - ``collision``, with checks of no commit and no repeat while tainted,
       and a loss of every group at every slot; would fail without the fix.
   * - DR-8
     - Rows of three SRAMs with 14 um gaps offer about 480 vertical tracks
       for 521 pins per SRAM.
     - serious
     - Two stacked SRAM columns facing a central logic column; bank pins at
       the column's ends (implementation plan, bank floorplan).
     - Bank placement, run P3 (runs/runs.rst); the partition's global
       route is not run yet.
   * - DR-9
     - A 44 um crossbar carries 1,100 north bits and 1,100 south bits across
       at 73% of its vertical tracks before local wiring.
     - serious
     - Crossbar width set by its vertical wiring, at least 60 um
       (implementation plan, crossbar floorplan).
     - Crossbar placement, run P4, 60.4 um core width; the partition's
       global route is not run yet.
   * - DR-10
     - A 3% IR limit at every level lets the drops of the top and a partition
       add to 6%.
     - serious
     - 2.5% for the top and 0.5% inside each partition; top fed over each
       bump's footprint on M9.
     - signoff ``ir`` at each level, not run yet (first full pass).
   * - DR-11
     - Four SRAMs per column at ``HistDepth`` 3 need about 187 um against a
       170 um middle row.
     - serious
     - ``HistDepth`` is set from the first synthesis and the outline derived
       from it.
     - First synthesis (Implementation plan, section 5): ``HistDepth`` 2
       keeps three SRAMs per column.
   * - DR-12
     - With ``scan_en`` held by case analysis OpenSTA passes no edge through
       the clock gates, so gated registers go untimed in the flow.
     - minor
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free; sign-off's
       modes hold them.
     - ``signoff run --early`` in both modes at every level (CI); flow hold
       repair on shift paths.
   * - DR-13
     - The port's 6-bit pass count wraps at 64; limits 0 to 2 were undefined.
     - minor
     - Saturate at 63 on the port; limits 1 to 255, 0 stores 1; rule order
       (R22, R25).
     - ``limits``, limits 0, 1, 2 and 255.
   * - DR-14
     - A read-and-clear status read cleared ``ready``.
     - minor
     - ``ready`` is read only; only error flags clear on read.
     - ``reset`` and ``busy``, repeated status reads.
   * - DR-15
     - The bank orientation text and drawing disagreed.
     - minor
     - One unmirrored bank macro with pins at the logic column's ends.
     - ``scripts/check_floorplan.py`` on the placed bank (orientation of
       each SRAM) and the top's placement, run T1.
   * - DR-16
     - "Pass p writes copy p mod 3" is false once a group restarts.
     - minor
     - A copy index per group, advanced at each EOP, reset only by ``rst_n``
       (R14).
     - ``workload`` and ``limits``, groups that commit and start again.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Four engines share one ring; a command has no engine field, so all
       four act on it, and an answer inserted by one engine can overwrite
       another's.
     - serious
     - Each frame starts with a hop count that every engine decrements; the
       engine receiving 0 acts and answers only in a fetch frame addressed
       to it (R28 to R30).
     - ``ring_hops``, frames for hops 1 to 15 forwarded unchanged.
   * - SR-2
     - An EOP during the table sweep after reset reads an old entry or gets no
       decision.
     - serious
     - Port words and marks are discarded until ``ready`` (R6, R20); the host
       starts traffic after reading ``ready``.
     - ``reset``, words at the edge before and at the edge of ``ready``.
   * - SR-3
     - A second acknowledged limit write overwrites the first, still pending,
       under back-to-back EOPs.
     - serious
     - A limit write answers busy while the pending register is occupied;
       an EOP write of the pending group frees it (R26).
     - ``ring_limit``, two writes under EOPs every 2 cycles.
   * - SR-4
     - At ``HistDepth`` 3 a taint count of ``HistDepth`` + 1 does not fit the
       2-bit state field and is stored as 0.
     - serious
     - The tainted decision uses the summary's taint and stores ``HistDepth``;
       a count that is not 0 taints and falls at each later EOP (R23).
     - ``collision``, ``HistDepth`` further passes tainted. The 3 stored at
       ``HistDepth`` 3 is not run.
   * - SR-5
     - The host clears the overflow flag before the affected group's EOP, and
       the group commits on a stale row.
     - serious
     - No clear command; overflow is cleared by ``rst_n`` only and taints
       every decision while set (R23, status table).
     - ``collision``, overflow survives status reads and clears at reset.
