Closure status by area
======================

The README's long account of the first full pass and of closure, by area,
moved here unchanged in substance when the README was cut to its summary;
the account of each level's verdict and open items that the README carried
until its next cut is in Closure account from the README, below. Runs keeps
each run's record. Figures name their run; the README's table gives the
latest result of each target.

Figures in the sections after Closure account from the README were written
for the README from the first full pass (``dee85d2``) to ``5d03e25`` and
name their runs; Runs keeps the records and the make command of each run. Slack is at SS (setup) and FF (hold), in
ps; figures before extraction rest on the typical-only SRAM views and are
estimates. Settings given on the command line in this pass: the bank's
detailed route ``ROUTE_ITERATIONS=20 ROUTE_THREADS=8``; the top's routes
``ROUTE_ITERATIONS=10 ROUTE_THREADS=8`` (T23: ``ROUTE_THREADS=12``). The
top's runs T20, T21 and T23 read the partitions' views of their routed databases (``build/views``, one
corner a session); T18 and T19 read those of their clock-tree databases.

Closure account from the README
-------------------------------

The README's long account of each level's verdict and open items, and the
earlier figures of its Targets and results table, as the README carried
them at ``e399ccc``; the README keeps each level's verdict, the latest figure
of each target and one short item per open area. The crossbar's and the
top's open items are rows of ``signoff/pending``, which give each figure and
its cause.

Bank
~~~~

**Verdict.** SIGNOFF PASS, 28 checks passed (S8, layout of R16f, flow of
``bdfb9a6``). Open: nothing. Die 202.716 x 151.740 um, 30,760 um2 (goal
30,800), routed without a marker, setup +11.5 ps at SS and hold +5.0 ps at
FF on the route's extraction, after the post-route ECO and its flavour
stage. The top is routed on this layout (T29).

**Open item: signed off (S8).** The read as a tree of 2:1 selects (R13, proven equal
to the frozen RTL by ``make equiv-read``), the SRAMs 0.096 um apart at 54.3%
(R16) and the post-route ECO with 40 ps of setup margin and a flavour stage
(R16f) close every check at 30,760 um2. Two weaknesses stay listed: the
bank's two survivors of the top's bench (a group decoder's output and bit
14 of a read-tree node) are caught only by the bank's own bench, whose runs
do not bind at a release (a top-bench run that catches both took the
bench's runs to 39.5 s of the 40 s allowed, and is left out); and the ECO's
whole second route moves setup by about 40 ps, which the margin and the
flavour stage absorb rather than avoid. Its placement's timing- and
routability-driven pass is skipped by the placer, as it was on the crossbar
(GPL-0156, XP); the signed-off layout was made so, and the bank keeps that
flow.

**Earlier figures.** Utilisation: 53% on the frozen RTL's netlist (R10f;
7,991 markers in detailed route, R11b), 53% with the select-tree read
(R13c; 5 markers, R14a), 54.3% with the SRAMs parted, signed off (R16f,
S8); runs R10, R13, R14a, R16. Cells: 47,468 at ``a73bfea``, 54,291 with
the select-tree read.

Crossbar
~~~~~~~~

**Verdict, latest.** SIGNOFF OPEN, 26 checks passed (S10, recorded, on
X22f's final layout, flow of ``e399ccc``); goals (12,643 um2 against 7,700
um2) is the only open item. X22's kept-wire ECO (X22e) stood at 3,377
markers after its first route iteration, so the crossbar's ECO now routes
every net again: X22f routes X22e's repair (44 cells) clean after 10
iterations (1 h 25 min), setup +20.9 ps at SS (the repair's estimate +27.9
ps), hold +4.8 ps at SS and +5.6 ps at FF, no pin over the slew limit
(286.6 ps the worst at SS; S9 26 pins over), port skew 16.5 ps, clock slew
36.1 ps, static drop 0.384%, power 25.07 mW. The paragraphs below are the
account up to S9.

**Verdict at S9.** SIGNOFF FAIL, 19 checks passed, on X22's route before its ECO
(S9, flow of ``b8adb94``); failed only on six pending rows that no longer
had a miss (since removed) and on the record of R5's figures; the last full
verdict on a layout was SIGNOFF OPEN (S5, R5). Open: electrical (26 pins
over the slew limit at SS, 384.1 ps the worst) and goals (12,643 um2
against 7,700 um2). X22 at 30% routes clean in 12 of 20 iterations, and
sign-off passes routing, drc, lvs, slack (setup +27.9 ps at SS, hold +3.0
ps at FF), clocks (port skew 15.4 ps, clock slew 37.0 ps) and ir (0.386%).
It stands on three fixes: the global route keeps 0.35 of M2-M3 in the spot
where X18 left 61 of its 75 markers (X21: 38 markers after 20 iterations);
the placement's timing- and routability-driven pass, which the placer had
skipped (GPL-0156), now runs (global route 62.0 to 51.6% of M2-M5, XP); and
the 16 word gates, whose trees were all rooted in one 10 um square, are
split into 8 each (XG). Its ECO (X22e), the flavour stage and a recorded
sign-off run follow. Three attempts at 50% overflowed (R9a to R9c).

**Open item: routed clean at 30% (X22), not yet signed off.** The detailed route
takes 85 to 93 ps of setup from the global route's estimate (R15b, X18), so
the repair at global route keeps 90 ps of margin. X18's route ended 20
iterations with 75 markers, 61 in one spot (x 40 to 50 um, y 30 to 50 um)
where routed M2-M4 stood at 39, 71 and 80% of their tracks against the
block's 28, 60 and 60%, with no overflow at global route; its kept-wire ECO
stalled there (X19r). Pin access padding on the spot's AO221-type cells did
not change the route's pace (X20). Three fixes follow, each at its cause:

- the global route keeps 0.35 of M2-M3 in the spot
  (``lce_xbar_GRT_REGIONS``), so its guides carry through wires round it:
  38 markers after 20 iterations, one in the spot (X21); with M4 kept as
  well a clock leaf detoured and hold fell to -35.5 ps (X21b);
- the placement's timing- and routability-driven pass had never run on
  either level (the placer skips ``-incremental`` when every cell is
  placed, GPL-0156); the crossbar now runs it on the global router's
  estimate (``lce_xbar_PLACE_ROUTABILITY`` grt): the spot's pins fall from
  16.2 to 12.8 a um2, global route from 62.0 to 51.6% of M2-M5 (XP); the
  bank keeps its signed-off flow;
- each of the 16 word clock gates, whose trees were all rooted in one 10 um
  square at the block's centre (13 of X21's 38 markers), is split at
  placement into 8 gates on compact groups of 33 to 35 flops
  (``lce_xbar_GATE_SPLIT_SINKS``, XG).

X22 routes the three together and is clean after 12 of 20 iterations (1 h
37 min; 28,806 markers after the first, X21 43,239): setup +27.9 ps at SS,
hold +2.9 ps at SS and +2.8 ps at FF, 26 pins over the slew limit on the
route's wires, routed wire 18% shorter than X21's. Then the ECO with kept
wires (X22e), the flavour stage and sign-off. X21's own ECO (X21e) was
stopped for it after 5 route iterations. Sign-off on X22's route (S9)
passes everything but electrical (the 26 slew pins, open) and goals
(open), and its record (runs/signoff.csv still holds R5's figures, renewed
by a recorded run on the final layout). Weaknesses listed: the route region
is a fixed window taken from X18's markers, which holds only while
placement keeps the spot there; the split gates' enables run through a
buffer tree, and sign-off's comparison of the routed netlist with the RTL
holds scan_en and test_mode at 0, so the clones are not compared in scan
mode. The strap pair at the east edge gives 0.43% of static drop against
0.5% on R15b's wires (X16i); the port skew and clock slew are not yet
measured on a layout of these. The 50% goal missed at global route three
times (R9a to R9c; the selects' fanout and the hold buffers fill the
tracks).

**Earlier figures.** Core clock: setup / hold -121.6 / -7.4 ps on the first
pass's layout (S5). Utilisation: 30% (R15a, X17; 36% routed to 18,591
markers after four iterations, R13a), 50% overflowed three times (R9a to
R9c). Die area: 17,159 um2 on the first pass's layout (R5). Static IR:
0.77% on the first pass's layout (S5).

Top
~~~

**Verdict.** SIGNOFF FAIL, 23 checks passed; record failed only on its own
pending row, since removed (T23, ``cc36861``). Open: slack, clocks,
electrical, ir, drc, levels and goals on T23's layout. Rebuilt on the
bank's signed-off layout and the crossbar's X18 route views with the ring
clock's own trunk (T27) and the crossings repeated again before global
route (T28): 989.4 x 214.4 um, 212,105 um2 (goal 215,000 um2), routed
clean in 7 iterations (T29); setup +22.3 ps at SS and hold -26.3 ps at FF
(bank readback into the top's readback registers), +21.1 ps at SS, 104
slew misses on the route's wires (T26: -54.7 ps and -87.0 ps). Its ECO
(T29e) routes every net clean again in 7 iterations: setup +21.1 ps at SS,
hold +22.3 ps at SS and -3.7 ps at FF (one endpoint), 12 slew misses;
sign-off not run. The top is rebuilt again on the crossbar's final views.

**Open item.** Rebuilt on the bank's signed-off layout
and the crossbar's X18 route views (T29; views of a layout with 75 markers,
not the crossbar's final): 989.4 x 214.4 um, 212,105 um2, within the
215,000 um2 goal, 4.62 : 1 against about 3.5 : 1 with the wide banks. Two
causes of T26's misses are fixed in their stages: the ring clock's own
trunk, with equal wire to the ring node and the ring outputs (T27; T26's
H-tree left the ring outputs 182 ps before the budget's reference register
on routed wires), and the crossbar's single-bank outputs repeated again
before global route, BUFx12f at most 150 um apart along channel and band
(T28; T26's chains ran 1.2 to 1.3 times their distance, with back-to-back
repeaters). Routed clean in 7 iterations: setup +22.3 ps at SS, hold +21.1
ps at SS and -26.3 ps at FF (bank readback into the top's readback
registers), 104 slew misses. Its ECO (T29e) routes every net clean again in
7 iterations: setup +21.1 ps at SS (the repair's estimate +22.3 ps; T26e
lost 51.6 ps), hold +22.3 ps at SS and -3.7 ps at FF on one endpoint, 12
slew misses. The tree stage's clock wire model (M5) is slower than the
routed M6 and M7 clock wires, which leaves registers on long clock wires
early (T27; T29's answer register at global route); the crossbar's final
views, the top's ECO on them and its sign-off follow the crossbar's
sign-off.

**Earlier figures.** Core clock: setup / hold -85.3 / -37.0 ps (T23); on
the new partitions +22.3 ps at SS / -26.3 ps at FF routed (T29; T26 -54.7 /
-87.0 ps). Die area: 260,318 um2 (T23). Strip outline: 939.7 x 277.0 um,
3.39 : 1 (T23).

Flat timing
~~~~~~~~~~~

Flat timing closes only on the final layouts of all three levels (no row
of its own in ``signoff/pending``). Its latest figures, ``make flat-sta``
on T23's layout with the top run's reference registers (T23f): func setup
-129.8 ps at SS (inside the banks), hold -32.0 ps at SS and -37.0 ps at FF,
as the top's own run; shift setup +85.3 ps. The first full pass's figures
are in Targets and results, first full pass.

Hand-off
~~~~~~~~

``make views`` writes the hand-off set; it has not run on a final layout
(no row of its own in ``signoff/pending``). The bank's pin order comes from
its signed-off database (R16f); the crossbar's and the top's follow their
final layouts.

Targets and results, first full pass
------------------------------------

.. list-table::
   :header-rows: 1

   * - Target (statement of work)
     - Limit
     - Result
     - Run
   * - Throughput
     - 2,048 cut bits a cycle
     - 2,048
     - ``make bench`` (``bench_cut_bits_per_cycle``, workload run)
   * - End-of-pass word to decision
     - at most 11 cycles
     - 11 (the spare cycle now carries each bank's summary across the
       strip)
     - ``make bench`` (``bench_decision_latency_cycles``)
   * - Port word to registered compare, all 32 port-bank pairs
     - at most 6, equal for all
     - 6 for every pair
     - ``make latency`` (runs/latency_pairs.txt)
   * - Core clock at SS, placed (ideal clock)
     - 1.111 ns; WNS at least -56 ps at this stage
     - WNS / TNS: bank -6.7 / -247.9 ps (R6), crossbar -0.8 / -1.9 ps
       (R5), top +8.5 / 0 ps (T21, on the RTL of ``a73bfea``; T18 -26.7
       ps); hold at FF +10.5, +15.5 and -12.6 ps (the top's table write
       data, repaired at its tree)
     - R5, R6, T21 (runs/runs.rst)
   * - Core clock at SS after the clock tree (placement estimates)
     - WNS at least -56 ps
     - bank -71.0 ps (four SRAM enables, repaired at global route);
       crossbar -0.5 ps (R5); top -0.1 ps on its own clock trunk (TNS
       -0.2 ps), hold +4.5 ps, 16,860 hold buffers, registers at 925.3 to
       963.7 ps (T23); on the builder's tree -55.8 ps, hold -36.3 ps (T21b)
     - R6, R5, T23, T21b
   * - Core clock at SS on global-route wires, after repair
     - WNS at least -56 ps
     - bank -32.2 ps (hold +3.6 ps); crossbar +0.1 ps; top -140.5 ps,
       hold -122.9 ps (TNS -3,204 and -15,795 ps; the crossbar's slot data
       into the banks), -85.3 and -38.8 ps on the route stage's own
       extraction after detailed routing (T23; T21b -151.9 and -158.7 ps)
     - R6, R5, T23
   * - Global route overflow
     - 0
     - bank 0 (38.7% of M2-M5 used), crossbar 0, top 0 (16.8% of M2-M7,
       T23 and T21b; 16.2% in T20)
     - R6, R5, T20, T21b, T23
   * - Detailed route violations
     - 0
     - bank 33 after 20 iterations (29 in one spot of the logic column);
       crossbar 1,467 after 6 iterations (R5 layout); top 0 after 7
       iterations (T23, 45 min of detailed route at 12 threads, 24.0 GB
       for the stage; T21b and T20 likewise)
     - R6, R5, T23 (runs/reports/lce_xbar_route.txt,
       lce_top_route_t23.txt)
   * - Utilisation at RTL freeze
     - bank 53%, crossbar 50%
     - routed layouts at 41% and 22% (45.6% and 31.1% routed): missed.
       The bank's floorplan is now at 53% (203.3 x 151.2 um, its
       accumulator entries in an array) and reaches global route without
       overflow (R10f), not yet routed; the crossbar is at 22%, as
       it did not route at 50% on M2-M5. The rule's outline at
       freeze (``a73bfea``): bank core 142.506 x 210.600 um, die 144.666 x
       212.760 um; crossbar core 109.728 x 66.420 um, die 111.888 x 68.580
       um, which cannot hold its 1,120 pins an edge (the smallest that
       does: die 111.888 x 110.160 um, 30.7%); top die 779.436 x 275.400
       um (2.83 : 1) with the same bands, channels and controller region
     - R1 to R6, R10, ``make outline`` (runs/outline_freeze.txt),
       runs/reports/partitions_routed_floorplan.txt
   * - SLVT share of cells
     - at most 28%
     - bank 7.2%, crossbar 3.1%, top 1.7% (routed)
     - R6, R5, T23 (``scripts/check_floorplan.py``;
       runs/reports/lce_top_floorplan_t23.txt)
   * - Partition outlines (die)
     - bank about 143 x 170 um, crossbar about 62 x 120 um (plan)
     - bank 184.7 x 214.4 um routed (41% at the floorplan), 203.3 x
       151.2 um at 53% to global route (R10); crossbar 111.9 x 153.4 um
       (22%); see Utilisation
     - R6, R10, R5 (Partition budgets, section 1)
   * - Channels between partitions
     - at most 12 um
     - 10.80 to 11.02 um (routed)
     - T23, ``scripts/check_floorplan.py lce_top``
   * - Strip outline
     - about 3.5 : 1
     - 939.7 x 277.0 um, 3.39 : 1 (core 71.4% with the partitions,
       routed)
     - T23
   * - Cells (plan 110,000)
     - about 110,000
     - bank 47,468, crossbar 27,188, top 9,039 at synthesis; 4 banks make
       226,099 in all; ``HistDepth`` 2 (3 adds two SRAMs and about 3,000
       cells a bank, further from the plan)
     - Implementation plan, section 5
   * - Sign-off, bank (extracted, every mode and corner)
     - SIGNOFF PASS
     - SIGNOFF OPEN, 21 checks passed: setup -133.0 ps at SS (130
       endpoints; the broadcast read and the entries' adders), hold +0.8 ps
       at FF; port skew 90.4 ps (limit 55.6 ps), clock slew 165 ps at TT;
       403 slew misses at SS; 33 router markers, 5 DRC hits, 5 LVS shorts;
       bench, gate simulation, equivalence, RTL proof, coverage, mutants,
       crossings, IR and grid pass (layout of R6, frozen RTL)
     - ``signoff run signoff/lce_bank.toml -j 5 --record``, run S5
   * - Sign-off, crossbar (extracted, every mode and corner)
     - SIGNOFF PASS
     - SIGNOFF OPEN, 19 checks passed (gate simulation among them): setup
       -121.6 ps at SS (1,718 endpoints), hold -7.4 ps at FF; port skew
       116.8 ps (limit 55.6 ps); 187 slew misses at SS; static IR 0.77%
       (share 0.5%); 1,448 router markers, 16 DRC hits, 165 LVS shorts
       (layout of R5, frozen RTL); after the ECO's repair stage, on
       estimates: setup +9.9 ps, hold +5.0 ps, 10 slew misses (not routed)
     - ``signoff run signoff/lce_xbar.toml -j 4 --record``, runs R5, S5
   * - Flat timing across the levels (extracted, func and shift modes)
     - setup and hold slack at least 0 at SS and FF
     - on T23's layout: func setup -129.8 ps at SS (2,264 endpoints; the
       worst inside the banks, their own -133 ps), +259.4 ps at FF; hold
       -54.4 ps at SS, -103.6 ps at FF (2,296 endpoints; the south ports'
       inputs, which the top's own run reads at -37.0 ps: in the flat
       session the SDC's port budgets take their reference register from
       all registers, a bank's among them, 66 ps earlier at FF than the
       top run's; the flat script should take the top run's reference);
       shift mode: setup +122.9 and +393.9
       ps, hold -62.3 and -106.4 ps. T21: func setup -246.5 ps, hold
       -105.3 ps at FF
     - ``make flat-sta FLAT_DIR=build/flat_t23``, run T23
       (runs/reports/lce_top_flat_t23.txt); T21:
       runs/reports/lce_top_flat_t21.txt
   * - Sign-off, top
     - SIGNOFF PASS
     - SIGNOFF FAIL, 23 checks passed (lvs, routing, grid, power, macros,
       crossings, bench, coverage, gatesim, equiv, mutants among them):
       setup -85.3 ps at SS (55 endpoints; bank 3's readback answer into
       the answer register behind its early gated clock, and the crossbar's
       collision count into the status counter's adder), hold -37.0 ps at FF
       (747 endpoints, port inputs and scan paths), port skew passes, clock
       slew 330.0 ps at TT on the 28 ring output clock pins, 160 slew
       misses at SS, static IR VDD passes and VSS 2.949% (20.6 mV at the
       banks' modelled point), DRC only the bank's own 7 router markers,
       levels open; record failed only on its pending row, which is now
       removed (the run's row is in runs/signoff.csv)
     - ``signoff run signoff/lce_top.toml -j 10 --record`` at ``cc36861``,
       run T23, 1 h 44 min, 38.3 GB (runs/reports/lce_top_signoff_t23.txt);
       T21's run: runs/reports/lce_top_signoff_t21.txt

RTL freeze
----------

The RTL is frozen at commit ``a73bfea`` (the last change to ``rtl/``: the
ready copies take the reset a cycle after the controller's ready). The
changes of this pass each answer a report: the readback request, the
readback answer and the ready copies' reset, which missed by 298.6, 121.5
and 221.8 ps after the top's tree (T19, runs/reports/lce_top_cts.txt). At
the frozen RTL: bench 15 of 15 items (eleven runs), coverage 100% of lines
and 98.7% of branches at the top, 100% and 100% in the bank's and the
crossbar's own runs (R6, on the bench of then); mutants 29 of 30 and 20 of
20 (default draw), 30 of 30 and 20 of 20 (``--seed 2``); compare latency 6
cycles for all 32 pairs (``make latency``, regenerated on this RTL);
synthesis: bank 47,468 cells, crossbar 27,188, top 9,039 (3,549 flops, 53
clock gates). Later RTL changes need a reason from a report, a review or a
failing test.

One change since: the bank's broadcast read as a tree of 2:1 selects by
the group's bits (commit ``a594dd6``), which R11b's detailed route asked
for (7,991 markers where the one-hot read's trees knot in the middle of
the logic column). ``make equiv-read`` proves the new accumulators equal
to the frozen ones (Yosys, sequential equivalence over two cycles, 21,215
cells), and its self-test sees two spoiled copies fail. On the new RTL:
bench 15 of 15, coverage 100% of lines and 98.8% of branches, mutants 29
of 30 (the same survivor), compare latency 6 cycles for all 32 pairs;
bank synthesis 54,291 cells.

Open
----

- **This pass: crossbar at 30%, strip on the new partitions.** The
  crossbar's floorplan takes 30% and a 137.7 um core by default (R15a,
  R15b). R15b's wires dropped 0.57% and 0.62% of the supply east of the
  last M5 strap pair, 4.28 um from the core edge, against the partition's
  0.5% (X16i); a strap pair copied into that gap
  (``flow/scripts/edge_straps.tcl``, at the floorplan and in the
  post-route ECO) gives 0.43%. R15b's detailed route took 92.7 ps of setup
  from its global route (-13.3 to -106.0 ps at SS). The ECO on it (X16)
  repaired to +36.3 ps, but its route of every net was stopped after 12
  of 20 iterations at 1,374 markers; R7's and R16e's kept wires had broken
  on the repair stage's own extraction, which drops the router's patches
  (X16k), and the repair now reads the route stage's SPEF (X16r). A fresh
  build with the pair at the floorplan reaches global route without
  overflow at 61.1% (X17). On X17's tree the repair at global route keeps
  90 ps of setup margin (X18, ``lce_xbar_GRT_SETUP_MARGIN``,
  ``28b64ac``): +53.3 ps at SS, no overflow at 61.15%. X18's detailed
  route ends 20 iterations with 75 markers, 61 of them at x 40 to 50 um,
  y 30 to 50 um; on its wires setup -31.6 ps at SS (the route took 84.9
  ps), hold +4.0 ps at FF, 42 slew misses, SLVT 3.3% of the cells. Its
  post-route ECO keeps the route's wires with 20 ps of setup margin (X19,
  ``lce_xbar_ECO_KEEP_WIRES`` 1, ``1970726``): the repair reaches +20.2
  ps at SS and +5.5 ps at FF; the ECO route fell from 16,630 markers after
  its first iteration to 260 after 13 of 20 when this pass closed
  (stopped, not written). The
  crossbar's last sign-off run is still on R5 (SIGNOFF OPEN, S5). The
  strip, rebuilt on the bank's signed-off layout and the 30% crossbar, is
  989.388 x 214.380 um, 212,105 um2, within the 215,000 um2 goal (T25,
  T26); the ring node's logic, left free, had stalled placement at
  -2,571.7 ps and now sits in the controller's region (T24); T25, on
  X16's views, was stopped after its route's first iteration (7,842
  markers). On the crossbar's X18 abstract and interim timing views of
  X18's global route the strip routes clean in 7 iterations (T26, 1 h 34
  min): setup -54.7 ps at SS (the crossbar's slot data into ``u_bank3``
  and ``u_bank0``), hold -87.0 ps at SS on ``ring_out`` (the ring output
  registers clocked 180 ps before the budget's reference register) and
  -13.5 ps at FF. Its ECO repair on those views (T26e) reaches setup
  -45.3 ps at SS on 2 endpoints (``u_bank3/slot_lose_vld[1]``) and hold
  +5.0 ps at FF on estimates; its route of every net, clean in 7
  iterations, then gave setup -96.9 ps and hold -24.5 ps at SS.
  The top's views are made again from the crossbar's final database,
  after its ECO. Runs, records X16, T24/T25, X18/X19 and T26.
- **Next pass: the crossbar's hotspot, the top's ring clock and
  crossings.** X19's kept-wire ECO route, allowed 64 iterations
  (``261a736``), stalls where X18's route left its markers: 117 after 16
  iterations, 168 after 22 (X19r, stopped). That spot holds 173 of the
  block's 238 AO221x1, whose five inputs are short M1 stubs on adjacent
  columns and reach M2 on the same two or three tracks; 40 of X18's 75
  markers lie on their pins, 17 on the word gates' clock roots (XH). Two
  sites of pin access padding on the AO221, AO222x2 and AO32x1 cells
  (``lce_xbar_ACCESS_PAD``, ``ab5801a``) clear every close neighbour
  without changing the spot's cell area or global-route use; X20, built
  so from X18's scan database, reaches global route at +67.6 ps with no
  overflow, and its detailed route stood at 360 markers after 14 of 20 iterations
  (X18: 346) at the pass's end. In
  the top, T26's H-tree for ``ring_clk`` made the ring outputs' latency
  almost all wire and the ring node's almost all buffers, and the tree
  stage's M5 clock wire is slower than the routed M6 and M7 runs, so the
  outputs came 182 ps early; ``ring_clk`` now has its own trunk with equal
  wire to a near and a far tap (T27). The crossbar's single-bank outputs
  are repeated again before global route, BUFx12f at most 150 um apart
  along channel and band (T28). On the crossbar's X18 route views, T29
  routes clean in 7 iterations with setup +22.3 ps at SS, hold +21.1 ps
  at SS and -26.3 ps at FF (bank readback); its ECO, every net routed
  again, ends at +21.1 ps at SS and -3.7 ps at FF on one endpoint (T29e). Open in the top: the same clock wire model on
  ``clk`` (the answer register 140 ps early at T29's global route), and
  the route of every net in the ECO. Runs, records X19r/XH/X20, T27/T28
  and T29.
- **Crossbar: route regions, placement pass and clock gate split.** The
  spot where X18 left 61 of 75 markers had no overflow at global route,
  yet its routed M2-M4 use stood 11 to 20 points over the block's; the
  global route now keeps 0.35 of M2-M3 there (``lce_xbar_GRT_REGIONS``),
  and X21 (X20's tree) routes to 38 markers in 20 iterations, one of them
  in the spot, setup -22.4 ps at SS and hold -3.0 ps at FF; with M4 kept
  too, a clock leaf detoured and hold fell to -35.5 ps (X21b). Two faults
  of the flow came out of the spot's study: the placement's timing- and
  routability-driven pass never ran on either level, since the placer
  skips ``-incremental`` when every cell is placed (GPL-0156), and the 16
  word gates' trees were all rooted in one 10 um square at the crossbar's
  centre, where 13 of X21's 38 markers lie. The crossbar now runs the pass
  on the global router's estimate (XP: 62.0 to 51.6% of M2-M5 at global
  route, setup +65.2 ps after its repair) and splits each word gate into 8
  gates on compact groups of flops (XG). X22 routes them together. The
  bank, signed off without the pass, keeps its flow. Runs, record X21 to
  X22.
- **Top timing and clock tree.** On the RTL of ``a73bfea`` T21 missed by
  216.1 ps at sign-off; T23 misses by 85.3 ps (55 endpoints) and holds
  -37.0 ps at FF, with no repair after the detailed route. What changed:

  1. the bank pipelines' place (``flow/scripts/place_lce_top.tcl``): the
     RTL ends each cross-strip link at a flip-flop, but the controller
     region held bank 3's readback answer registers at the west end, 840 um
     from the bank's pins in the cycle of the bank's 505 ps clock-to-output
     (T21's -216.1 ps), and the placer left the summary pipeline and the
     readback request sets anywhere on their lines (T23's tries d and e:
     -123.6 and -433.0 ps at request gates' enables). Each bank's answer
     registers now sit 0.4 of the way from its pins to the controller, its
     summary pipeline halfway and its request set under its request pins,
     each with the logic that only it drives (runs, T23 item 1);
  2. the flow's own trunk (``flow/scripts/trunk_lce_top.tcl``): the top's
     registers at 925.3 to 963.7 ps after the tree (T21b's stock tree 801.9
     to 1,088.8 ps) and port skew passes at sign-off (T21: 251.4 ps). A
     merge had left one trunk buffer read under its net's name, which
     stopped the first tree stage (fixed in ``9240044``);
  3. what is left (runs/reports/lce_top_signoff_t23.txt): bank 3's answer
     register into the answer register, whose gated clock arrives 153 ps
     before the answer register's on routed wires; the crossbar's collision
     count into the status counter's adder (487 ps clock-to-output, 530 ps
     of wire and 400 ps of logic in one cycle, -77.2 ps: registering the
     count on arrival is an RTL change that this report would justify if
     the ECO does not close it); hold at the south ports' and ``ring_in``'s
     inputs and on scan paths; the ring output registers' clock leaf at the
     east end (330 ps of clock slew at TT), which the tree stage does not
     buffer.
- **Sign-off of the top.** The whole run on T23's layout (``signoff run
  signoff/lce_top.toml -j 10 --record``, 1 h 44 min, 38.3 GB) passed lock,
  size, design, equiv, structure, rtl, bench, coverage, gatesim,
  crossings, placement, mutants, power, lvs, grid, parasitics, corners,
  macros, constrained, exceptions, sdc, routing and goals; record failed
  only on its pending row, now removed, and its row of figures is
  committed. Open, each a row of ``signoff/pending``: slack, clocks
  (above); electrical (160 pins over 320 ps at SS, the worst on the
  crossbar's slot data to ``u_bank3``); ir (VDD passes; VSS 2.949%, 20.6
  mV at ``u_bank1``: the check draws each partition's current at the
  centre row of its M5 pins, 1.9 um from the nearest top M8 VSS strap; a
  strap over that row is the grid's next step; T21 read 8.47% and 3.77%;
  the top's own cells drop at most 8.6 and 11.5 mV, maps
  runs/pictures/lce_top_ir_vdd_t23.png and lce_top_ir_vss_t23.png);
  drc (the grid's 29,673 V6 spacings and 601 M6 widths of T21 are gone
  with PG8's 78 nm cuts and three-row stacks; left are the bank's own 6
  M4 bends and 1 V4 spacing in ``u_bank0`` and ``u_bank1``); levels (the
  partitions' runs S5 are SIGNOFF OPEN). The first run on T21's layout had
  stopped every netlist check on a repeater named after its net; the tree
  stage names them apart (runs, T21 item 10).
- **Top ECO.** ``make lce_top-eco`` (``flow/scripts/eco_repair_lce_top.tcl``
  and ``eco_route_lce_top.tcl``) repairs the routed top on the sign-off
  run's parasitics and routes every net again along its guide. On T23
  with T23's sign-off SPEF, its repair (T23e, 2 min 17 s, 4.56 GB) reaches
  setup +5.2 ps at SS, hold +5.0 ps at FF and +5.3 ps at SS with 2,055
  new cells, on placement estimates for the 2,025 changed nets, and
  leaves 35 slew misses (long extracted wires it did not cut, and the ring
  output clock pins); its detailed route (about 1 h 15 min and 20 GB, as
  on T21b in T21e) and a sign-off run of the result are the next steps.
  On T21b the whole stage routed with no marker after 8 iterations (T21e)
  but left the readback link's setup miss, which T23's placement removes.
- **Bank (signed off since S8).** The account below is of R6, the layout
  of the first pass. The bank now passes ``signoff`` on R16f (S8): the read
  as a select tree (R13), the SRAMs 0.096 um apart at 54.3% (R16, die
  30,760 um2), a post-route ECO with 40 ps of setup margin whose route
  runs every net again, and a flavour stage (``flow/scripts/eco_vt.tcl``)
  that mends the last setup and hold misses without a wire (runs, R16).
  On R6: routed without post-route repair: the ECO stage (``make
  lce_bank-eco``, repair on the extracted wires, then an incremental
  detailed route) had not run on it, so setup (-133.0 ps at SS), slew
  (403 pins) and the 33 router markers stay open; its detailed route held
  28.1 GB at peak and took 1 h 51 min at 8 threads. Its clock tree leaves
  90.4 ps of port skew and 165 ps of clock slew at TT: the 264 small entry
  and readback gates drive their flops with no tree, and
  ``clock_balance.tcl`` was off for the bank (on since R10). The top's
  views are now written from the routed database (R6). The ECO's repair stage alone,
  with the nets it changes estimated from placement (R8), leaves setup
  -62.8 ps at SS (4 endpoints, an SRAM chip enable), hold +5.1 ps at FF
  and no slew miss, on estimates. The ECO's detailed route needs the
  machine's memory to itself (the bank's route held 28.1 GB) and has not
  run.
- **Crossbar route.** Its layout is still R5's. The ECO stage's detailed
  route (``make lce_xbar-eco ROUTE_THREADS=6 ROUTE_ITERATIONS=20``, run R7)
  read the repaired database, ended its first iteration after 28 minutes
  at 24.4 GB with 3,911,950 markers, then stopped on connectivity breaks
  in 1,449 nets (hold buffers among them) and a segmentation fault. The
  router did not take up the wires that stay (35,784 markers after the
  first iteration of a route from guides alone, against 3.9 million);
  ``flow/scripts/eco_route.tcl`` now removes every signal wire and routes
  each net along its guide, as 'signoff help closing' reports for ECOs;
  not yet run. The repair stage, which had timed its changed nets on wire
  load models that ASAP7 lacks (EST-0027), now estimates them from
  placement: setup +10.2 ps at SS, hold +5.0 ps at FF, no slew miss, on
  estimates (R8). The R5 markers sit where the
  horizontal crossing words meet the two middle strap pairs (R6). Static
  IR: the bottom and top row bands and the east columns drop most
  (floorplan's grid).
- **Utilisation.** The bank's floorplan is at the statement of work's
  53%, on a core as tall as its SRAM stack with its accumulator entries in
  an array of tiles (runs R10; Partition budgets, section 1.1): 30,732 um2
  against the locked 30,800 um2. It reaches global route without overflow
  at 52.6% of M2-M5 (R10f, the best of six tries), against R6's 38.7%; no
  detailed route has run on it, and the routed bank is still R6's at 41%.
  The broadcast read, whose synthesised select trees pair the entries at
  random, is 36 to 41% of the bank's wire. The crossbar stays at 22%: it
  cannot hold its pins at 50%.
- **Clock trees.** ``flow/scripts/clock_balance.tcl`` buffers clock gates
  whose registers run ahead of the mean (crossbar at the tree stage: 117.7
  ps early became 30.6 ps, R6) and clocks those whose registers run late
  from an earlier tree net; the tree stage sizes each gate and balance
  buffer for 60 ps of clock slew at SS and builds trees from 24 sinks. On
  the bank at 53% (R10f, estimates after the tree) clock slew is 70.0 ps
  at TT on 7 of 6,647 pins (R6: 165 ps on 4,481 at sign-off), and the port
  registers reach 58.1 ps after the mean at SS against 55.6 ps. The
  crossbar's flow takes the same tree stage and has not run it yet. The tree builder clones a clock gate and leaves the clone's
  clock pin open; ``flow/scripts/gate_clones.tcl`` connects such clones
  (R6).
- **Gate simulation.** The controller's ``sum_aligned`` assertion fired
  before the first reset in random starts; it now waits for the first reset
  (commit ``3f96257``). On the frozen RTL the gate simulation passes in the
  top's runs (T21 and T23: 22 of 22 items, the final netlist with the
  partitions' views) and in the crossbar's and the bank's own runs (S5),
  and again at all three levels with the bench's power-up at R1's 40 ns
  (B8 and B9, ``--only gatesim`` on the same netlists).
- **Cell count.** 253,391 cells at synthesis against a planned 110,000; the
  locked size limits are twice the statement of work's planned cells (bank
  38,000 against 19,000, crossbar 44,000 against 22,000, top 22,000 against
  11,000), and the sign-off size check allows 1.5 times those (bank 57,000:
  54,291 pass). The specification keeps the statement's figures; the
  locked files are kept unchanged. The bank's in-place adders cost 3,441
  cells and 340 um2 (R6).
- **Mutants.** 29 of 30 mutants caught over all modules and 20 of 20 in
  control logic (``make mutants``, default draw; again on the bench of
  ``132b7c7``, B7), after the loss,
  saturation, accumulator and equality sweeps of the collision and groups
  runs. One survives: the collision counter's clock enable stuck at 1
  (``lce_ctrl_status.sv`` line 81); its next value is already gated, so no
  output changes, and the tool's own proof does not finish in its time.
  On the RTL of ``a73bfea`` a bank's readback start copy inverted survived
  until the busy run's waiting readbacks (commit ``6581a64``). An
  extra draw (``--seed 2``) catches 30 of 30 and 20 of 20. Of its six
  former survivors, the groups run's sweeps catch one entry's equality
  select and one entry's copy index reset; the other four have checks of
  their own: the ring node's take after a status read (ring_hops: a second
  fetch repeats the answer, R29), the table's chip enable under
  ``test_mode`` (readback: a limit write and a word per slot while
  ``test_mode`` is high reach no SRAM, R4), and two readback wait cases
  (readback: the slot first idle at r+64 answers done, at r+65 busy, in
  every bank, R19). The bench's eleven runs take 25.2 s of simulation
  (commit ``e3208a7``, load average 11.7).
- **Partition mutants.** Each partition's own draw (``signoff run
  signoff/lce_bank.toml --only mutants -j 2``, likewise ``lce_xbar``), on
  the benches of ``132b7c7``: bank 30 of 30 and 20 of 20 (B3), crossbar 30
  of 30 and 20 of 20 (B4), from 29 of 30 and 20 of 20, 30 of 30 and 19 of
  20 on the bench of ``e3208a7``. Five former survivors have checks in the
  top's bench: an entry's mismatch bit 13 (groups: every bank's entry ends
  at 0x3000 to 0x3fff, R16), a mark against one queue entry (spacing:
  queue match, R12) and three first-loser cases (collision: first loser,
  R9). The last two survivors show only at a partition's ports, so each
  partition has a bench of its own, an ``[[extra_bench]]`` of its sign-off
  configuration that counts for coverage and mutants but not at a
  release. ``lce_bank_tb`` checks the bank against a cycle model of R14 to
  R19 and R2 (runs ``readback`` with two seeds, ``reset``); its reset run
  catches the readback taking a request while one waits
  (``lce_bank_readback.sv`` line 44), which the top's controller never
  sends, since it waits for each bank's answer. ``lce_xbar_tb`` checks the
  crossbar against a cycle model of R7 to R13, the held data outputs and
  R2 (``traffic`` with two seeds, ``flood``, ``reset``); its flood run
  catches the broadcast valid without its reset (``lce_eop_queue.sv`` line
  170) in the partition's first reset cycle, when the banks and the
  controller are in reset too. By the design's own bench alone, which is
  what binds at a release, the draws stand at 29 of 30 and 20 of 20 (bank),
  30 of 30 and 19 of 20 (crossbar). Each partition's ``--only bench`` still
  passes, 14 of 14 items (B5).
  Coverage of the top is 100% of lines (576) and 98.7% of branches (157
  of 159: the pass count's saturation at 255 and the collision count's at
  65,535 are not reached), unchanged on the bench of ``132b7c7`` (B6).
- **scan_en exception.** The flow's own constraints (read without a
  sign-off mode) give ``scan_en`` a multicycle of 9 for setup and 8 for
  hold, since it changes only on the 10 ns shift clock; the sign-off modes
  hold it by case analysis and never read that exception. Its proof stands
  in the budgets (Partition budgets, section 5) and rests on the interface
  rule R4a (Interface and function, section 1): ``scan_en`` changes only at
  the 10 ns shift rate, and 10 ns is no less than nine functional periods
  (9.999 ns). No bench assertion checks R4a, which binds the tester, not the
  design.
- **Scan.** Both partitions' routed netlists pass a chain flush on the
  ASAP7 cell models (``make chain-flush``; Runs, Chain flush): the bank's
  8 chains of 830 to 831 flops (CF1, 253 s) and the crossbar's 8 of 567 to
  568 (CF2, 90 s), every flop on a chain and each chain's length and
  inversion count as traced. Its self-test fails on each of seven spoils
  (CF3). T20's routed top passes with them (``make chain-flush-lce_top``;
  CF4, 1,785 s): all 48 chains, its own eight of 82 to 476 flops and the
  40 through the partitions, each through the partition chain that the
  RTL's scan slices name, 34,539 flops in all and none on no chain. Its
  self-test fails on each of five spoils (CF5), among them two bank
  chains swapped at both ends, which only the RTL's map shows. The frozen
  RTL's routed top (T21b) passes too (CF6, 1,781 s): 48 chains, its own
  eight of 82 to 496 flops, 34,679 flops in all. T23's routed top, whose
  chains are ordered on its own placement with the bank pipelines moved,
  passes as well (CF7, 33 min 38 s): 48 chains, 34,679 flops, its own
  eight of 82 to 496. No flush has run with timing.

Reset tests
-----------

The statement of work (Requirements) asks for each reset
alone, in mid-traffic, an access in the first cycle after each reset ends,
the minimum length, resets alone and together from a random start state,
and a reset in each cycle of a transfer between clocks. Both clock domains
share the pin ``rst_n`` (R3), so a reset of the top resets both, and each
domain is alone in reset while its synchroniser lags the other's (up to two
``ring_clk`` cycles). Runs of the top's bench are named by ``+test``; the
partitions' benches are ``lce_bank_tb`` and ``lce_xbar_tb``.

.. list-table::
   :header-rows: 1

   * - Case
     - Runs
     - Checked
   * - Each reset alone
     - ``reset_ring``: 64 resets across a ring command, during which the
       core domain is in reset while the ring node still parses (R3), and
       frames sent during a long reset; ``lce_bank_tb`` and
       ``lce_xbar_tb`` ``reset``: each partition reset alone at its ports
     - R2, R3, the model
   * - In mid-traffic
     - ``reset``: a minimum reset under full traffic with a limit write
       pending, then words captured on edges 1 to 6 of a second reset,
       which must not write (R6); ``lce_bank_tb`` ``reset``: 8 resets with
       a readback waiting and summaries in flight; ``lce_xbar_tb``
       ``reset``: 24 resets of 1 to 3 cycles with words and marks in every
       cycle
     - R2, R6, the model
   * - Access in the first cycle after each reset ends
     - ``reset``: a word captured on edge 258 after release is dropped and
       one on edge 259 is decided 11 cycles later (R20); ``reset_ring``: a
       status read whose header reaches the node on the first ring edge
       after the ring domain leaves reset is answered, and one a ring edge
       earlier is ignored (new, ``d38a22a``); ``lce_bank_tb`` ``reset``: a
       readback request and a word on each half in the first cycle with
       ``rst_n`` high (new); ``lce_xbar_tb`` ``reset``: words on most ports
       in that cycle
     - R3, R20, the model
   * - Minimum length
     - every reset of the top's bench is R1's 40 ns, the power-up included
       (new, ``d38a22a``; it was 60 ns); ``make reset-x``
     - R1
   * - Alone and together at that length
     - every run: the pin resets both domains together, and the lag of
       the synchronisers leaves each alone (rows above)
     - R3
   * - From a random start state
     - gate simulation in ``signoff``: every run from three random starts
       and from all ones, now from the 40 ns power-up (22 of 22 items at
       each level, B8 and B9); mutants from all ones; ``make reset-x``
       from all X; the partitions' benches pass from zero, all ones and
       random starts
     - R2, the model
   * - In each cycle of a transfer between clocks
     - ``reset_ring``: a reset at each of 64 consecutive ``clk`` cycles after
       a command's capture, which spans the four-phase request and
       acknowledge of R29 (about seven ring cycles), for a limit write, a
       status read and an entry read in turn; after each, the answer code
       is 0x00 and a status read is served
     - R2, R29

``make reset-x`` (``scripts/reset_x.sh``, ``tb/lce_reset_x_tb.sv``) runs the
top's RTL on Icarus Verilog from all-X registers through R1's 40 ns reset,
the table sweep (R20), a status, log and entry read with a fetch each and
three passes of one group. From the edge at which the reset has reached
them, these are never X or Z: ``seq_vld`` and ``seq_data`` (``seq_data``
is 0 until the first decision), ``ring_out`` (0x00 while the ring domain
is in reset), and the partitions' valids and flags (``slot_vld``,
``slot_lose_vld``, ``eop_vld``, ``coll_vld``, ``ovf_vld``,
``spacing_err``, ``sum_vld``, ``rb_req``, ``rb_ack``), each read in every
cycle. Left out: ``scan_out``, which the RTL ties to 0 (the flow inserts
the chains, which the chain flush checks), and the partitions' data
outputs, which are undefined until their first valid (Interface and
function, section 2). Result: PASS, 1,040 ``clk`` and 112 ``ring_clk``
cycles checked, 3 decisions (B1). ``make selftest-reset-x`` spoils three
copies of the RTL in ``build/``, each with one control register's reset
lost, and each fails (B2): the crossbar's queue valids (``eop_vld is x``),
a bank's readback wait flag (``rb_ack is xxxx``) and the decision register
(``seq_data is xxXx``).

