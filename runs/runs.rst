Runs
====

One row per run that decided something. Slack is at SS (setup) and FF (hold)
with ideal clocks before the clock tree; overflow is the global router's. Every
run is rebuilt by the make target in its record. Runs marked "estimate" rest
on the typical-only SRAM views and on partition views written from placed
databases.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - P1
     - ``lce_bank``
     - placement
     - -47.5
     - -98,499
     - +9.6
     - not routed
     - not run
     - 144.7 x 205.2 um, 57%
     - `Bank and crossbar placement`_
   * - P2
     - ``lce_xbar``
     - placement
     - -30.7
     - -9,041
     - +15.5
     - not routed
     - not run
     - 62.5 x 128.5 um, 58%
     - `Bank and crossbar placement`_
   * - P3
     - ``lce_bank``
     - placement
     - -2.3
     - -2.3
     - +10.1
     - not routed
     - not run
     - 144.7 x 205.2 um, 57%
     - `Bank and crossbar placement`_
   * - P4
     - ``lce_xbar``
     - placement
     - -0.8
     - -2.1
     - +15.6
     - not routed
     - not run
     - 62.5 x 123.1 um, 64%
     - `Bank and crossbar placement`_
   * - T1
     - ``lce_top``
     - global route
     - -31.6 placed (false, see record), -591.6 at global route
     - -57.7 placed, -16,394 at global route
     - -0.45 at global route
     - 770
     - not run
     - 730.2 x 267.8 um, 68%
     - `Top placement and first global route`_
   * - T2
     - ``lce_top``
     - global route
     - -744.5 placed, -1,189.4 at global route
     - -10,278 placed, -31,402 at global route
     - +3.2 placed, -3.3 at global route
     - 0
     - not run
     - 730.2 x 267.8 um
     - `Top placement and first global route`_
   * - R1 to R4
     - ``lce_bank``, ``lce_xbar``
     - global route (failed or overflowed)
     - see record
     - see record
     - see record
     - bank stopped (GRT-0229), then 110,923; crossbar 40,078
     - not run
     - bank 144.7 x 205.2 to 184.7 x 206.8 um; crossbar 62.5 x 123.1 to
       122.9 x 123.1 um
     - `First partition routing (R1)`_
   * - R5
     - ``lce_bank``
     - global route
     - -0.8 placed, -1.2 after the tree, -613.1 at global route
     - -0.8 placed, -2.5 after the tree
     - +10.2 placed, +9.9 after the tree, -110.8 at global route
     - 1,532
     - not routed
     - 184.7 x 206.8 um, 41% (43.9% placed)
     - `Routing the partitions (R5)`_
   * - R5
     - ``lce_xbar``
     - sign-off run
     - -0.8 placed, -0.5 after the tree, -121.6 at sign-off
     - -1.9 placed, -0.5 after the tree
     - +15.5 placed, +9.9 after the tree, -7.4 at sign-off
     - 0
     - 1,467 router violations, 16 DRC
     - 111.9 x 153.4 um, 22% (28.0% placed)
     - `Routing the partitions (R5)`_
   * - R6
     - ``lce_xbar``
     - sign-off run of the R5 layout; ECO repair stage; tree stage with
       balanced gates (not routed)
     - -121.6 at sign-off; +9.9 after the ECO repair (estimate)
     - -82,381 at sign-off; 0 after the ECO repair (estimate)
     - -7.4 at sign-off; +5.0 after the ECO repair (estimate)
     - 0
     - 1,448 router markers, 413 shorts, 16 DRC (R5 layout)
     - 111.9 x 153.4 um, 31.5%
     - `Closing the crossbar (R6)`_
   * - R6
     - ``lce_bank``
     - sign-off run
     - -6.7 placed, -71.0 after the tree, -32.2 after the global-route
       repair, -133.0 at sign-off
     - -247.9 placed, -261.7 after the tree, -464.2 after the repair,
       -3,027 at sign-off
     - +10.5 placed, +10.1 after the tree, +3.6 after the repair, +0.8 at
       sign-off (FF)
     - 0
     - 33 router markers; 5 DRC hits, 5 LVS shorts
     - 184.7 x 214.4 um, 41% (45% placed)
     - `The bank with in-place accumulators (R6)`_
   * - T4, T5
     - ``lce_top``
     - global route
     - -583.7 placed, -263.9 after the tree, -457.9 at global route
     - -31,901 placed, -13,002 after the tree
     - +7.0 after the tree, -50.9 at global route
     - 213
     - not routed
     - 939.7 x 269.5 um
     - `Top with the wider partitions (T3 to T5)`_
   * - T6 to T11
     - ``lce_top``
     - placement
     - -509.5 placed (T11, current RTL); T9 -380.4, T6 -844.1, T7 -2,080.0,
       T8 -1,255.1, T10 -4,398.6
     - -79,520 (T11); T9 -26,706
     - +6.0 (T11), +6.0 (T9)
     - not routed
     - not run
     - 939.7 x 269.5 um
     - `Pipelined controller links (T6 to T11)`_
   * - T12 to T18
     - ``lce_top``
     - placement
     - -26.7 placed (T18); T12 stopped (GPL-0305), T13 -14,186.8, T14
       -826.7, T15 -63.7, T16 -26.7, T17 -124.2
     - -26.7 (T18); T13 -1,329,246
     - -15.0 at FF (T18, T14 to T16); T13 +6.0
     - not routed
     - not run
     - 939.7 x 277.0 um
     - `Top placement on the taller bank (T12 to T18)`_
   * - T19
     - ``lce_top``
     - clock tree of T18; global route of T18's placement
     - -298.6 after the tree; -112.5 on global-route wires of the
       placement
     - -4,349 after the tree; -4,222 at global route
     - +7.9 after the tree; -13.5 at global route (not repaired)
     - 0 (16.2% of M2-M7 used)
     - not run
     - 939.7 x 277.0 um
     - `Top clock tree and first global route (T19)`_

Bank and crossbar placement
---------------------------

``make lce_bank-report lce_xbar-report`` (``build/LEVEL/4_place.rpt``).

The first placements (P1, P2) missed by 47.5 ps and 30.7 ps, and every one of
the worst paths started at ``scan_en``:

.. code-block:: text

   -47.5 ps    9 cells  scan_en -> u_accum.gen_entry[83].data_q[12]$_DFF_P_/SE
   -30.7 ps    5 cells  scan_en -> g_slot[0].u_slot.slot_data_o[224]$_SDFF_PN0_/SE

The flow leaves ``scan_en`` free so that shift paths get hold repair, and so
it timed the scan enable of 6,669 flip-flops at the functional period with a
functional input budget, through buffer chains up to 34 deep. ``scan_en``
changes only on the 10 ns shift clock, so the flow's constraints give it a
multicycle of 9 for setup and 8 for hold when no sign-off mode is set; the
sign-off modes hold it by case analysis and never read that exception. A
fanout limit of 8 in repair replaced the deep chains. The crossbar's RTL also
lost the reset of its data outputs, which nothing reads before their valid.

After that (P3, P4) both levels are within the goal of -56 ps (5% of the
period). The worst paths are in the RTL's decode of 256 groups:

.. code-block:: text

   -2.3 ps   21 cells  gen_bi[0].bi_grp_q[2] -> gen_half[0].gen_copy[2].u_sram.u_macro/we_in
    0.0 ps   20 cells  c_eop_grp_q[1] -> u_accum.eop_read_q[16]
   -0.8 ps   19 cells  g_port[0].u_port.row_o[0] -> g_slot[0].u_slot.slot_data_o[10]

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lce_bank`` P1
     - ``lce_bank`` P3
     - ``lce_xbar`` P2
     - ``lce_xbar`` P4
   * - WNS, SS
     - -47.5 ps
     - -2.3 ps
     - -30.7 ps
     - -0.8 ps
   * - TNS, SS
     - -98,499 ps
     - -2.3 ps
     - -9,041 ps
     - -2.1 ps
   * - Cells placed
     - 47,928
     - 47,916
     - 33,604
     - 35,976
   * - SLVT share
     - 3.6%
     - 3.7%
     - 2.6%
     - 1.0%

Not run here: clock tree, routing, extraction, IR drop and the decks.

Top placement and first global route
------------------------------------

``make lce_top-grt`` (``build/lce_top/4_place.log``, ``5_grt.log``), with the
partitions as views written from their placed databases (estimates).

The die is 730.2 x 267.8 um: the banks are 205.2 um tall (Implementation
plan, section 5), and the bands above and below the partitions were widened
from the planned 15 um. At 15 um the router overflowed M6 east of
``u_bank1`` (total 57,867: M6 33,846, M4 23,018); at 25 um the bands' M4
(49,697). The M4 loss came from the top's M5 straps every 5.4 um, whose via
stacks to every row rail close M3 and M4 tracks along each strap. T1 had
bands of 30.24 um and still overflowed by 770 (M4 374, M6 321). T2 spaced
the straps 10.8 um apart and added the kit's 320 ps slew limit, since the
partition views carry none and their output nets went unbuffered; its
global route has no overflow. The strip is 2.7 times as long as it is tall,
against the planned 3.5, because the bank height follows from its doubled
cell count.

.. code-block:: text

   T1  Total         14172858       2874870           20.28%             8 /  2 / 770
   T2  Total         14172858       2865170           20.22%             0 /  0 /   0

T1's placed slack of -31.6 ps was false. Before a clock tree,
``write_timing_model`` counted the partitions' unbuffered clock gates as a
clock path of about 1.2 ns and the top subtracted it from every output arc.
``flow/scripts/abstract.tcl`` now removes those paths when a partition has no
tree. With true views (T2) the top misses by 744.5 ps placed and 1,189.4 ps
with global-route parasitics. 16 of the 27 failing endpoints are
``u_ctrl.d_mismatch_q``: a bank's ``sum_mismatch`` crosses 100 to 600 um of
wire and then about 20 levels of saturating addition in the same cycle.
The rest are inside the controller, ``arg_q`` to ``rb_req_o`` (-88 ps) and to
``answer_value_o`` (-32 ps). The fix is in the RTL: register the four raw
summaries on edge 9 and add them in cycle 9 beside the table read, which the
decision needs only as a zero test per bank. It is not made yet.

With the bands at 30.24 um, M6 above ``u_bank1`` carries 225 of 3,206 tracks
(7%) and the bands 55% of M6 and 71% of M4, so the bands, not the banks'
M6, carry the crossing words.

First partition routing (R1)
----------------------------

``make lce_bank-route lce_xbar-route`` on the placed partitions of P3 and
P4, after their new clock-tree stage (``flow/scripts/cts.tcl``). After the
tree and its repair, at placement estimates, the bank stood at -25.6 ps
(TNS -63.8 ps, hold +10.0 ps) and the crossbar at -12.0 ps (TNS -38.1 ps,
hold +9.3 ps). The tree's setup skew was 239 ps in the bank and 214 ps in the
crossbar: the 271 and 27 clock gates leave their flops about 450 ps behind
the root, and the SRAMs, hung on the ungated leaves, about 230 ps.

Global routing of the bank stopped at once:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (127, 152) usage=2649 limit=2600

The gcell is at (72.4, 86.6) um, in the middle of the logic column, and the
bounding boxes of 1,088 nets cover it. The placed bank needs 861,870 um of
wire by half-perimeter, and a map of that length over 2 um squares (``scripts/wire_map.py``) gives
about 100 um/um2 along the middle of the column (138.6 at most), against
about 71 um/um2 of M2-M5 tracks after the router's 25% reduction. Only M5
crosses the SRAMs. The crossbar's map gave 83 um/um2 over a tenth of its
area (107 at most); its global route still ran extra iterations against
overflow after 15 of 50 and was stopped.

The floorplans' rule of 53% and 50% utilisation came from the planned sizes,
and at twice the planned cells the blocks are bound by wire, not area. R2
widens the bank's logic column from 76 to 116 um (41% utilisation, same
height) and doubles the crossbar's width so that the crossing words take
half of the usable upright tracks (25%, same height), with placement
densities of 0.40 and 0.35. The statement of work's figures of 53% and 50%
are then missed, and the README lists them so.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lce_bank`` R1
     - ``lce_bank`` R2
     - ``lce_xbar`` R1
     - ``lce_xbar`` R2
   * - Die
     - 144.7 x 205.2 um
     - 184.7 x 206.8 um
     - 62.5 x 123.1 um
     - 122.9 x 123.1 um
   * - Half-perimeter wire
     - 861,870 um
     - 870,485 um
     - 511,473 um
     - 629,065 um
   * - Wire map, 90th percentile
     - 82.0 um/um2
     - 60.8 um/um2
     - 82.9 um/um2
     - 55.8 um/um2
   * - Wire map, most
     - 138.6 um/um2
     - 100.3 um/um2
     - 107.0 um/um2
     - 66.3 um/um2

R2 put the bank's global route at the same stop, now with the clock nets
routed first:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (157, 173) usage=2619 limit=2600

The router stops when an edge carries 100 times its capacity. The gcell, at
(89.5, 98.6) um, is again the middle of the bank, where dozens of
``fanout*`` buffers of ``repair_design`` stood together: the fanout limit of
8 builds its trees after the timing-driven placement, so the buffers stay at
their drivers and every branch leaves from there. R3 builds the trees before
that placement, which spreads them. The crossbar's global route ran extra
iterations for overflow again and was stopped; from R3 on, the partitions'
global route goes on with overflow left and reports it, for the detailed
router to clear.

R3 moved the fanout trees ahead of the timing-driven placement and left the
tree builder as it was. The bank stopped once more, at (89.5, 108.3) um.
Its 271 clock gates explained it: 256 of them each clock one accumulator
entry of 18 flops, and the placement lays an entry's flops along the whole
column (80 to 160 um apart), so the builder drew 256 small trees whose
buffers met in the middle. R4 builds trees only for the port's net and for
gated nets of at least 64 sinks (8 in the bank); each smaller gate drives
its flops itself, upsized to ICGx2 or ICGx4 by its net's half-perimeter.
The bank's global route then ran, but overflowed:

.. code-block:: text

   R4 bank, no extra iterations, a quarter of each layer kept
   M2    750578   420291   56.00%   11 /  1 / 25214
   M3    992328   673740   67.89%    1 / 53 / 57098
   M4    763823   368943   48.30%    7 /  1 / 14827
   M5    730748   390654   53.46%    2 / 25 / 13784
   Total                  57.26%   21 / 80 / 110923

   same, a tenth of each layer kept
   Total                  49.74%   16 / 77 / 34612

   R3 crossbar (120.7 x 123.1 um), a quarter kept
   M2    386597   333840   86.35%   13 /  0 / 25738
   M3    523743   379279   72.42%    1 /  3 / 88
   M4    399950   306453   76.62%    9 /  0 / 14197
   M5    386307   212051   54.89%    1 /  3 / 55
   Total                  72.59%   24 /  6 / 40078

The bank's overflow lies over the middle and north of the logic column
(1,000 to 1,800 a 10 um square) and along both SRAM pin edges (500 to
1,200); the per-entry clock nets are named in 3,494 of the first 20,000
overflowed gcells. Cloning each small gate for every 30 um of its flops'
height raised the overflow to 181,316, since each entry's enable then ran
to several gates, and was dropped. The crossbar's overflow is horizontal:
its slot words run across it, so doubling its width in R2 doubled their
length. It is now 109.7 x 151.2 um, which puts the expected share at about
72% on both directions. The bank stays at 41%: it is bound by the wiring of
the accumulators, which lay a 256-entry register file in flops along the
column, and more area alone would not reach the middle of the column. The
first full pass routes it with a tenth of each layer kept from the global
router and the detailed router's iterations capped at 8, and its routing
violations are counted at sign-off.

Routing the partitions (R5)
---------------------------

``make lce_bank-route lce_xbar-route`` with the crossbar at 109.7 x 151.2 um
and the bank at 41%. Global routing keeps a tenth of each layer from the
router, runs 10 extra iterations and goes on with what overflow is left;
detailed routing is capped at 8 iterations.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lce_bank``
     - ``lce_xbar``
   * - Placed, ideal clock: WNS / TNS / hold
     - -0.8 / -0.8 / +10.2 ps
     - -0.8 / -1.9 / +15.5 ps
   * - After the tree, placement estimates: WNS / TNS / hold
     - -1.2 / -2.5 / +9.9 ps
     - -0.5 / -0.5 / +9.9 ps
   * - Setup skew after the tree
     - 269 ps
     - 235 ps
   * - Global route: usage, overflow
     - 53.1%, 1,532
     - 59.0%, 0
   * - Global-route parasitics before repair: WNS / hold
     - -613.1 / -110.8 ps
     - -60.7 / -2.8 ps
   * - Global-route parasitics after repair: WNS / TNS / hold
     - not repaired: the repair ran on one core for over 30 minutes
       and was lost with its stage; the second pass left it out
       (``GRT_REPAIR=0``)
     - +0.1 / 0.0 / +10.0 ps
   * - Detailed route violations by iteration
     - the first iteration had not ended after 35 minutes at 4 threads
       and 25 GB; stopped to leave memory for the crossbar
     - 37,607, 16,372, 15,528, 4,249, 2,147, 1,467 (6 iterations,
       ``ROUTE_ITERATIONS=5``): 593 end-of-line keep-out, 434 shorts,
       218 spacing, 140 end-of-line spacing, 74 cut

The crossbar's 0.5 ps of setup at the tree became -60.7 ps on global-route
wires and was repaired. The bank lost 612 ps: its detours around the
congested middle of the column lengthen the accumulator's paths, and its
repair at global route runs on one core (59,783 nets to check).

Top with the wider partitions (T3 to T5)
----------------------------------------

``make lce_top-place lce_top-cts PARTITION_STAGE=4_place`` (T3, T4) and
``PARTITION_STAGE=5_cts`` (T5), on the RTL of ``5e7285f``, whose controller
registers the four raw bank summaries and gives each bank its own readback
field registers. The strip is now 939.7 x 269.5 um (3.49 : 1).

T3 stopped in legalisation (DPL-0036, 601 cells): repair had put 12,874
repeaters of the strip's long wires on the partitions, and moved to the
partitions' edges they overfilled the channels. Those cells are now
unplaced and placed again incrementally. T4's first global placement
diverged at density 0.55 (GPL-0305, overflow held at 0.157) and ran at 0.60.

T4 placed at -583.7 ps (TNS -31,901 ps). The worst paths are the
controller's cycle 9, from the raw summary registers through the sum into
the table SRAM's write data: the registers sit between the controller and
the banks, so the 600 to 900 um now falls inside that cycle; the reset to
``u_bank3`` (-457 ps); and ``arg_q`` through the log read into
``answer_value_q``, since ``arg_q`` now also feeds the readback registers
beside each bank.

.. code-block:: text

   -583.7 ps  u_ctrl.d_mismatch_q[0] -> u_ctrl.u_table.u_macro/wd_in[17]
              _08865_ AND3x4 704 ps into a long wire
   -457.0 ps  u_core_reset_sync.rst_no -> u_bank3/rst_n

The first clock trees of the top (T3 debugging runs) show why the top now
taps its partitions by arrival. With the partitions as macro sinks, the
builder padded the register tree with chains of up to 60 delay buffers
(2.0 ns of setup skew, 2.7 ns of latency at a controller flop). Hung on the
port's net, the partitions ran about 300 ps ahead of the top's registers
and hold repair stopped at its buffer limit (RSZ-0060, 8,769 buffers). In
T5 each partition hangs on the tree net nearest the top's mean register
latency less its insertion delay:

.. code-block:: text

   u_bank2 clock on clknet_leaf_7_clk: arrival 641.8 ps for a target of 627.9 ps
   u_bank3 clock on net17862: arrival 723.3 ps for a target of 627.9 ps
   u_xbar clock on clknet_2_2_0_clk_regs: arrival 718.1 ps for a target of 689.3 ps

T5 after the tree and its repair: setup -263.9 ps (TNS -13,002 ps), hold
+7.0 ps, setup skew 447 ps. Its global route (no repair in this pass)
overflowed by 213 at 16.8% usage, with -457.9 ps of setup and -50.9 ps of
hold on global-route wires.

The crossbar's routed database (``build/lce_xbar/6_final.odb``), extracted by
OpenROAD's own extractor with the platform's rules, gives setup +117.8 ps,
TNS 0 and hold -51.8 ps, and 773,129 um of wire with 682,032 vias
(runs/reports/lce_xbar_route.txt). Its first full route, with 8 iterations,
had reached 669 violations after 69 minutes and then stopped in
``filler_placement`` (DPL-0050: no fillers for the RVT rows), before it was
written; the route is now saved before fill, and fill takes every flavour's
fillers.

.. image:: pictures/lce_xbar_route.png
   :width: 300

The crossbar's first whole sign-off run (``make signoff-lce_xbar``,
runs/reports/lce_xbar_signoff.txt) ended in SIGNOFF FAIL with 17 checks
passed. Failed: gatesim (the controller's ``sum_aligned`` assertion fires at 1 ns,
on the first edge, in the two random starts whose core reset synchroniser
powers up deasserted, so before any reset; on the synthesised netlist as
well), structure
(``test_mode`` unread), routing (1,467 violations, 413 shorts), drc (16 M4
hits), lvs (165 shorts), slack (setup -121.6 ps at SS on 1,718 endpoints,
hold -7.4 ps at FF), clocks (port skew 117 ps against 55.6 ps), electrical
(187 pins over 320 ps of slew at SS), ir (0.77% against 0.5%) and record.
Each is a row of ``signoff/pending``. The extraction of sign-off reads
setup 239 ps worse than OpenROAD's own extractor did (+117.8 ps).

The top's detailed route (T5, 6 threads, 5 iterations allowed) left 7,201
violations after its first iteration and was still running when the
session's work was landed, so the top has no routed database.

Closing the crossbar (R6)
-------------------------

R6 starts from R5's routed crossbar (``build/lce_xbar/6_route.odb`` and
``6_final.odb``, 1,467 router markers after 6 capped iterations). Commands:
``signoff run signoff/lce_xbar.toml -j 6 --out build/signoff/lce_xbar``,
``make lce_xbar-eco`` (its first stage, ``build/lce_xbar/6_eco_repair.odb``),
``make build/views/lce_xbar_{SS,TT,FF}.lib PARTITION_STAGE=6_final``, and the
tree stage of the R5 placement with ``flow/scripts/clock_balance.tcl``.
Reports: runs/reports/lce_xbar_signoff.txt, lce_xbar_timing.txt,
lce_xbar_route.txt, lce_xbar_eco.txt, lce_xbar_clocks.txt.

1. **Extraction.** The route stage's +117.8 ps of setup was timed without
   wires: ``extract_parasitics`` annotates no driver, in a session with one
   corner as with two (44,057 unannotated). The SPEF it writes equals
   sign-off's below the header. Read back for each corner, with the SDC read
   again on the wires, OpenROAD gives sign-off's figures: setup -121.6 ps at
   SS, hold -7.4 ps at FF, 187 slew misses. ``flow/scripts/parasitics.tcl``
   does this for the route and ECO stages, and ``abstract.tcl`` for the
   views; the views of T3 to T5 and earlier routed reports carried no wire
   delay. 469 drivers stay unannotated: the tree builder's 468 dummy loads,
   which drive nothing, and ``test_mode``.
2. **Where the router's markers lie.** 1,315 of 1,467 lie in x 40 to 60 um,
   y 45 to 135 um, and 1,010 within 0.7 um of the two M5 strap pairs at
   x 47.0 and 52.4 um (``scripts/drc_places.py``), M2 first (354 end-of-line
   keep-out, 286 shorts). There the horizontal crossing words meet: M2
   carries 788 to 859 um of wire in a 1 um column over y 70 to 120 um against
   591 um in the median column, and the straps' M2-M5 via stacks at every
   rail cut M3 and M4 beside them. Global routing saw no overflow with a
   tenth of each layer kept. Kept at 35% (M2) and 25% (M4) over that band,
   it was still removing overflow after 27 extra iterations and was
   stopped: the crossing traffic has no other way across. It is a local
   capacity limit, not pin access; the remedies are more detailed-route
   iterations (R5 was still falling, 2,147 to 1,467) and fewer local wires
   in the band (cell padding or a lower density there, from placement).
3. **Detailed route memory.** The crossbar's detailed route does not fit
   this pass's 14 GB share. R5 (8 threads) held 16.1 GB after its first
   iteration and peaked at 19.9 GB. At 6 threads from the global route it
   held 6.2 GB at 10% of its first iteration and 9.9 GB at 20%; resumed on
   the routed database it held 18.3 GB before its first iteration ended, and
   at 2 threads 9.8 GB and climbing after 6 minutes; glibc's arena limit
   (``MALLOC_ARENA_MAX=2``) changed nothing. Each was stopped. The memory
   follows the routed design, not the threads. No detailed route ran in R6,
   so the layout signed off is still R5's.
4. **Post-route ECO** (``make LEVEL-eco``, ``flow/scripts/eco_repair.tcl``
   then ``eco_route.tcl``). The first stage reads ``6_route.odb``, the
   extracted SPEF for each corner, balances the clock gates, runs
   ``repair_design``, ``repair_timing`` for setup (10 ps margin) and hold
   (5 ps margin at FF, for the top's flat timing) under incremental global
   routing, legalises only new and resized cells, and removes the wires of
   every net whose pins changed or whose cells moved or changed footprint
   (a flavour swap keeps its wires). On the crossbar, in 5 minutes at
   3.3 GB: 31 clock buffers, 167 slew buffers, 1,107 resized cells (828 flavour
   swaps, of which 621 keep their wires), 136 hold buffers; wires of 769
   nets removed; setup +9.9 ps at SS and hold +5.0 ps at SS and FF on SPEF
   and placement estimates; 10 pins 7 to 19 ps over the slew limit, flop
   outputs (SDFHx1, barred from resizing) into BUFx12f repeaters. The
   second stage, detailed route, fill, final DB, DEF, netlist and GDS, was
   not run (item 3).
5. **Clocks.** Port skew comes from the tree's approach, not its wires: the
   ten gates of fewer than 64 sinks (eight slot ``lose`` gates, the
   collision and end-of-pass gates) drive their flops themselves and
   clocked them at 209 to 252 ps, and the queue's 64-entry gated tree at
   264 to 290 ps, against a mean of 326 ps at SS set by the 4,344 flops
   behind the port and slot word trees. The ICGx1 of the collision gate
   drives 17 flops and gave 99.5 ps of clock slew at TT (limit 60 ps).
   ``clock_balance.tcl`` buffers each gate whose registers' mean lies more
   than 25 ps before the block's; ``LEVEL_CLOCK_BALANCE`` in
   ``flow/partition.mk`` turns it on for the crossbar and off for the bank,
   whose 256 entry gates would take buffers in its congested column. At the tree stage of the R5 placement
   (placement estimates, SS): registers 117.7 ps before to 35.1 ps after the
   mean, 153 beyond 55.6 ps, became 30.6 ps before to 32.6 ps after, none
   beyond, for 41 buffers, with setup +0.3 ps and hold +9.5 ps after the
   stage's repair. In the ECO stage, on extracted wires: 31 buffers, 36.0 ps
   before to 42.2 ps after. Neither is routed.
6. **Sign-off of the R5 layout**, run twice at ``-j 6`` (27 and 16
   minutes beside other runs). The first ended SIGNOFF FAIL with 17 checks
   passed, failing structure only on its stale pending row: the
   ``[[allow]]`` entry for ``test_mode`` holds. With the pending rows
   updated, the second ends SIGNOFF OPEN with 18 checks passed. Open as in
   R5: routing (1,448 markers, 413 shorts), drc (16 M4), lvs (165 shorts),
   slack (setup -121.6 ps at SS, hold -7.4 ps at FF), clocks (port skew
   117 ps, clock slew 99.5 ps at TT), electrical (187 slew misses at SS),
   ir (0.77%), gatesim, record. Utilisation 31.5%.
7. **Views.** The timing views of ``build/lce_xbar/6_final.odb`` (R5's
   layout, before the ECO), one corner a session, now on extracted wires.

Pipelined controller links (T6 to T11)
--------------------------------------

``make lce_top-place THREADS=4 PARTITION_STAGE=4_place``, with the placed
partition views of T4 (``-o`` on the view files, so the partitions were not
rebuilt). T8 to T10 ran on the RTL of ``25445a9``; T6 and T7 on the same RTL
before its ready copies and local bank select. T8 and the timing-driven
trial below ran the stage's script by hand, on the same scan database, in a
scratch folder.

The RTL now takes T4's three long links in two cycles. Each bank's summary
is registered as sent in a set of its own (stage T, cycle 9), so the D stage
moves to cycle 10 and the decision to cycle 11, the bound of the stage plan.
Each partition's ``rst_n`` comes from a reset pipeline register of its own,
the same depth for all. Each bank's readback fields come from a copy of the
command argument of their own, so ``arg_q`` drives only the controller, and
each port register keeps a copy of ``ready``. The bench passes 11 of 11 runs
with a decision latency of 11 cycles, and the latency report still gives 6
cycles for all 32 port-bank pairs.

None of T4's three paths is left in any of these runs. What misses now is
the controller itself. Global placement is not timing-driven, and it leaves
the controller where its wires balance: in T6 and T8 its registers sat 200 to
500 um east of the group table and the ``seq_*`` pins at the west end, which
they drive in the same cycle (``u_ctrl.d_taint_q`` at x = 250 um in T6, the
table at x = 1 to 10 um). The per-bank pipeline registers did their part:
in T8 no path from a bank summary, the reset, ``ready`` or the readback
select misses.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Worst path
   * - T6
     - stage T, reset pipeline, readback copy
     - -844.1
     - -39,639
     - +3.2
     - ``u_ctrl.d_taint_q`` to the table's ``wd_in``, 250 um
   * - T7
     - T6 with the controller's registers held in the west end
       (35.2 x 267.3 um) in the first placement
     - -2,080.0
     - -68,549
     - +4.9
     - ``u_xbar/coll_vld`` to ``u_ctrl.u_status.first_slot_q``, an
       unbuffered 109 fF net
   * - T8
     - ready copies and local bank select, flow unchanged
     - -1,255.1
     - -16,447
     - -6.6
     - ``u_ctrl.d_grp_q`` to the table's ``wd_in``
   * - T9
     - T8 with the controller's registers held in the west end between
       the bands (35.2 x 206.8 um) in the incremental placement after
       repair only
     - -380.4
     - -26,706
     - +6.0
     - ``u_ctrl.seq_data_o`` to ``seq_data``
   * - T10
     - T9 with the registers' input logic in the region too (3,807
       cells)
     - -4,398.6
     - -84,964
     - +5.9
     - ``u_bank3/rb_ack`` to ``u_ctrl.u_cmd.run_q``, an unbuffered wire

Two more placements gave no usable result: the region of T9 in the first
placement too stopped in Nesterov (GPL-0305), and timing-driven global
placement on the netlist of T6 reached -19,431 ps. T9's region is kept, and
a second run of it gave the same figures to the hundredth of a ps
(runs/reports/lce_top_place_t9.txt). In T9 the summary pipeline registers
sit at x = 215 to 295 um and the reset pipeline registers at 210 to 711 um,
with the core reset synchroniser at 32 um. T9's worst endpoints, by start
and end:

.. code-block:: text

   -380.4 ps   9  u_ctrl.seq_data_o[*] -> seq_data[*]
   -316.0 ps  26  u_ctrl.u_cmd.arg_q[*] -> u_ctrl.u_cmd.answer_value_o[*]
   -310.2 ps  11  u_ctrl.d_mismatch_q[*] -> u_ctrl.u_table.u_macro/wd_in[*]
   -250.2 ps   3  u_ctrl.sweep_addr_q[*] -> g_port[*].u_port_reg.ready_q
   -218.4 ps  10  u_ctrl.pending_grp_q[*] -> u_ctrl.u_table.u_macro/wd_in[*]
   -211.2 ps   8  u_xbar/coll_vld -> u_ctrl.u_status.first_grp_q[*]
   -203.9 ps   1  u_ctrl.u_cmd.rb_req_o[*] -> u_bank2/rb_req

Most of these run inside the controller. Its registers keep to the region,
but the logic between them stays where the first placement left it, so a
path such as ``entry_rd_q`` back to itself goes out to x = 226 um and back
(-157.8 ps). The controller's region is a column 35 um wide; the sequencer
pins and the table sit at its edge. Two paths are the RTL's own and have a
fix that keeps every cycle count. The ready copies load from the sweep's
8-bit compare, which can come from a register one cycle earlier. The
readback request registers sit in the controller and drive the banks across
the strip, and they can move into each bank's readback set. Neither is
made in T9's RTL.

T11 makes both, on the flow of T9. The ready copies load from a flag of the
sweep's last write taken a cycle ahead (``sweep_last_q``), and each bank's
readback request is decoded beside the bank from its own copies of the op,
the argument and the start (``g_readback[b].req_q``); the bench, coverage
(lines 100%, 571 of 571; branches 98.7%, 156 of 158) and mutants (29 of 30,
20 of 20) pass as before. Neither path is left, but the placement moved: WNS
-509.5 ps, TNS -79,520 ps, hold +6.0 ps
(runs/reports/lce_top_place_t11.txt).

.. code-block:: text

   -509.5 ps   8  u_xbar/coll_vld -> u_ctrl.u_status.first_grp_q[*]
   -503.0 ps  16  u_xbar/coll_vld -> u_ctrl.u_status.count_q[*]
   -473.2 ps   7  u_core_reset_sync.rst_no -> g_port[*].u_port_reg.ready_q
   -457.7 ps  16  u_ctrl.seq_data_o[*] -> u_ctrl.u_log.valid_q[*]
   -447.6 ps  16  u_ctrl.d_mismatch_q[*] -> u_ctrl.u_table.u_macro/wd_in[*]

The crossbar's collision event now reaches the status registers through
BUFx2 repeaters of 341 ps each on a 400 um link, and the controller's own
paths still run out of its region and back. One more RTL path shows: the
ready copies load the controller's reset as well (``rst_no`` to the copies),
which can go if the copies may fall a cycle after the controller. The
placements of T6 to T11 moved WNS by up to 870 ps for RTL changes of a few
registers, so the top's placed figure is not yet a measure of the RTL: the
controller needs a placement that keeps it together next to its table, or
a timing-driven global placement that converges, before its last paths can
be read.


Top placement on the taller bank (T12 to T18)
---------------------------------------------

``make lce_top-place PARTITION_STAGE=5_cts THREADS=4 -o build/lce_top/3_scan.odb
-o doc/pin_order_lce_top.txt``, with ``PLACE_DENSITY=0.70`` on the command line
for T13 to T16 and from ``flow/lce_top/config.mk`` for T17 and T18; T12 ran
at the config's 0.60 then. The ``-o`` options keep make from rebuilding the
synthesis, the floorplan and the partitions, whose sources are newer in the
checkout than the build's copies; the scan database is the one T12 and T13
started from. RTL of ``5df683e``, partition views from the tree stage
(bank 184.7 x 214.4 um, 206.8 um tall before); die 939.7 x 277.0 um. Each
run takes 6 to 11 minutes at 4 threads and about 3.7 GB. Reports:
runs/reports/lce_top_place.txt (T18).

1. **T12 stopped in the first global placement**, before scan and repair
   (``place_lce_top.tcl`` line 113), not in the incremental one. Its
   top-level overflow fell to 0.199 at iteration 300, rose again to 0.86
   by iteration 380 with the wire length up 17 to 24% per 10 iterations,
   then crept down to 0.16 while the density penalty grew to 7e32, until
   the step went to NaN (GPL-0305, iteration 2,840). T13 at 0.70 followed
   the same course and ended at 0.097 on iteration 327, just before that
   swing. Room is not the cause: in the first placement the top level has
   1,084 um2 of movable cells in 20,808 um2 of free area (5.2%; the bands
   belong to the port regions then). It is the placer's instability on a
   sparse, fragmented top level; 0.70 avoids it on this netlist and is now
   the config's value.
2. **T13 spread the controller because the incremental placement ignores
   -density.** It targets a uniform density, cell area over free area plus
   0.01 (GPL-0023: 0.1002 for the top level and 0.0654 for the controller
   region in T13; 0.0870 in the T4-era log). After 300 iterations with the
   placed cells locked (GPL-1010, overflow 0.27, controller 0.42), the
   unlocked pass spread every cell to a tenth of each bin. The region held
   only the 949 registers; their logic had none. Of the 6,707 cells of
   the controller's cone after repair (registers, their input logic and
   its repeaters), 4,568 lay east of x = 40 um, median x 89 um, 90% within
   521 um; 2.49 m of half-perimeter wire at the first legalisation (T14:
   1.49 m). T13's worst path
   has stages of 2.9 and 4.0 ns (``wire3775``, ``_07966_``): its wires were
   repaired before that move.
3. **Area budget.** The top has no shortage of room.

   .. list-table::
      :header-rows: 1

      * - Area
        - um2
        - Source
      * - Rows (placeable), whole core
        - 77,447
        - ``3_scan.odb``
      * - Bands (eight port regions)
        - 56,704
        - GPL-0015, T13
      * - West end between the bands (35.2 x 214.4 um), table 373 um2 inside
        - 7,548
        - GPL-0015, T13
      * - Four channels (10.8 to 11.0 um) and the east end (7.9 um)
        - 11,100
        - floorplan, 214.4 um tall
      * - Above and below the crossbar (111.9 x 61.0 um)
        - 6,830
        - floorplan
      * - Standard cells before repair (taps and end caps 424 um2 apart)
        - 1,635
        - ``3_scan.odb``
      * - Standard cells after the first repair
        - 5,940 (T14), 6,753 (T13)
        - GPL-1014
      * - Standard cells placed
        - 6,484 (T18)
        - ``4_place.odb``

4. **Controller cone region (T14).** The controller's registers (the same
   set as T9's region), the combinational cells behind their data inputs,
   the table's inputs and the ``seq_*`` outputs, walked back to the first
   register, partition or port: 3,814 cells, 596.0 um2. They go in a box
   across the west end, centred on the table, of the table's area plus
   three times theirs: 35.2 x 61.4 um (y 107.8 to 169.2 um), from the first
   placement on. The first placement converges with it (top level at
   iteration 315, controller at 370). For the incremental placement the
   region takes the cone again with the repeaters that repair left inside
   the box (3,926 cells, 890.8 um2, uniform target 0.42); the top level's
   target is 0.077.
5. **Repair after the move (T15, T16, T18).** The second repair_design of
   T14 ran on the parasitics estimated before the incremental placement
   and found nothing. Estimated again (T15) it mends 2,109 slew and 42
   capacitance misses with 4,374 repeaters. Cutting wires at the
   resizer's own repeater length too, ``rsz::find_max_wire_length``
   (151 um, as RSZ-0058 prints in the partitions' tree stage), gives 3,253
   long wires and 6,012 repeaters (T16). Both repairs put repeaters on the
   partitions, which ``clear_partitions`` moves to their edges (2,715 in
   T15, 3,661 in T16) before legalising.
6. **Last slew repair (T17, T18).** Moved to the edges, some repeaters
   drive more wire than they were sized for (T16: 36 pins up to 540 ps at
   SS against 320 ps). With the long-wire cut, a last repair_design put
   751 repeaters on the wires' straight lines, 724 of them on the
   partitions, and setup fell to -124.2 ps (T17; its session was stopped
   in its checks, before it wrote its database, and its figures are from
   its log). Slew and
   capacitance alone (T18): 36 repeaters, 12 moved off, setup unchanged,
   one pin left at 351 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS at SS (ps)
     - TNS (ps)
     - Hold, worse of SS and FF (ps)
     - Placement behaviour
   * - T12
     - flow of T11, density 0.60
     - none
     - none
     - none
     - first placement diverged (GPL-0305) at iteration 2,840
   * - T13
     - density 0.70
     - -14,186.8
     - -1,329,246
     - +6.0
     - first placement 327 iterations; incremental hit 300 locked
       iterations (GPL-1010), then 319; controller logic over the strip
   * - T14
     - controller cone in a 35.2 x 61.4 um box from the first placement;
       second repair_design (on stale parasitics)
     - -826.7
     - -16,565
     - -15.0
     - 315 (controller 370); incremental 253 and 350; 1,037 cells moved off
       the partitions
   * - T15
     - parasitics estimated before the second repair
     - -63.7
     - -1,352
     - -15.0
     - as T14; 4,374 repeaters, 2,715 moved off
   * - T16
     - second repair cuts wires at 151 um
     - -26.7
     - -26.7
     - -15.0
     - as T14; 6,012 repeaters, 3,661 moved off; 36 slew misses
   * - T17
     - density 0.70 in the config; last repair_design with the 151 um cut
     - -124.2
     - -1,892
     - -15.0
     - 751 repeaters, 724 moved off
   * - T18
     - last repair_design on slew and capacitance only
     - -26.7
     - -26.7
     - -15.0
     - 36 repeaters, 12 moved off; 1 slew miss (351 ps)

T18 at the other corners: setup +230.1 ps at FF on the same endpoint; hold
+21.5 ps at SS. The hold misses are the table's write data (``wd_in[2]``
-15.0 ps, ``wd_in[4]`` -13.9 ps at FF): the controller's registers now sit
beside the table, and the SRAM's view asks 58 ps of hold. The placement
stage repairs setup only; the tree stage repairs hold. Of the controller's
cone after repair (5,258 cells with its repeaters), 916 lie east of
x = 40 um, median x 24 um: the repeaters of its links from the banks and
the crossbar.

.. image:: pictures/lce_top_place.png
   :width: 600

T18's endpoints under 30 ps of setup slack at SS, by start and end, with
the positions of start and end in um:

.. code-block:: text

   -26.7 ps   1  u_core_reset_sync.rst_no -> g_port[*].u_port_reg.ready_q   (4,112) (693,15)
     1.8 ps   3  u_xbar/slot_data[*] -> u_bank3/slot_data[*]                (539,86) (859,31)
     5.7 ps   1  u_core_reset_sync.rst_no -> g_rst_pipe[*].rst_pipe_q       (4,112) (499,42)
     7.7 ps   1  u_xbar/slot_lose_vld[*] -> u_bank0/slot_lose_vld[*]        (428,178) (93,245)
     9.9 ps   5  u_bank3/rb_data[*] -> u_ctrl.u_cmd.answer_value_o[*]       (793,31) (25,110)
    10.0 ps  10  u_bank2/rb_data[*] -> u_ctrl.u_cmd.answer_value_o[*]       (598,31) (32,161)
    10.8 ps  16  u_bank2/rb_busy -> u_ctrl.u_cmd.answer_value_o[*]          (591,31) (5,161)
    17.6 ps   5  u_xbar/coll_count[*] -> u_ctrl.u_status.count_q[*]         (430,62) (28,124)
    23.2 ps   1  u_bank3/sum_mismatch[*] -> u_ctrl.g_sum_pipe[*]...         (793,245) (23,195)

Every one of them is a single-cycle link along the strip, 375 to 850 um
from start to end, now buffered at the repeater length; none is inside the
controller. The worst is the core reset into port 7's ready copy: the copy's
gate (``_11587_``, the reset with the sweep flag) sits beside the
controller, then 14 repeaters carry it about 790 um to the south band,
914 ps of the 1,081 ps. T11 named the RTL change that removes it (the copies may
take the reset a cycle after the controller). The readback links
(``rb_data``, ``rb_busy``, ``rb_ack`` into ``answer_value_o``) were T14's
worst at -826.7 ps, on a repeater chain bunched at the bank's end; cut at
151 um they pass by 10 ps. The summary pipeline registers of ``u_bank3``
land beside the controller at x = 23 um, not midway, and their link from
the bank passes by 23.2 ps.

Not done: no run since T13 changed the first placement's density or the
region's size, so 0.70 and the factor of three are the only values tried;
the repeaters that ``clear_partitions`` moves to the partitions' edges form
dense rows along the tops of ``u_bank1`` and the crossbar's sides (see the
picture), which global routing has not yet judged; no tree, route or
sign-off ran on this placement.

The bank with in-place accumulators (R6)
----------------------------------------

``make lce_bank-grt`` and ``make lce_bank-route ROUTE_ITERATIONS=20
ROUTE_THREADS=8`` on the RTL of ``620edbf`` (accumulators) and ``9dca9dd``
(flow). Reports: runs/reports/lce_bank_place.txt, lce_bank_grt.txt.

1. **Cause of R5's overflow.** Each of the 256 entries was read through
   three 256-way selects (both halves' words at C, the broadcast group at
   C) and written from two shared adders. The selects' 51 trees of 256
   leaves converged in the middle of the logic column, where global routing
   overflowed (R1 to R5).
2. **RTL.** Each entry now adds its own update in place (a 16-bit
   saturating adder per entry), so that no entry is read to be written. The
   halves' counts merge at C and are registered, so that the broadcast of
   the two increments to the 256 entries and the entries' adders have cycle
   8 to themselves; only the broadcast group's entry is read, at C, with the
   update that it takes on that edge carried beside it and added at M. The
   first try formed the merged count at M (-204 ps placed) and the second
   read the broadcast entry at M (-109.7 ps placed); both were replaced
   before routing. Synthesis: 47,468 cells (44,027 before), 6,312 um2 of
   cells (5,972 before). Bench 15 of 15; hand mutants of the carried update
   and of the same-cycle lose term fail it (the second only after a new
   check in the collision run).
3. **Floorplan.** Unchanged rule (41% of the core, 116 um logic column):
   die 184.7 x 214.4 um (206.8 um tall before).
4. **Placement.** -6.7 ps (TNS -247.9 ps) at SS, hold +10.5 ps at FF; SLVT
   5.6% of cells; 45% of the core. Worst: the broadcast read
   (``c_eop_grp_q`` to ``eop_read_q``) and the entries' adders.
5. **Clock tree.** The tree builder cloned the ``gen_bi[0]`` clock gate
   (271 flops across the column) and left the clone's clock pin open, so 7
   registers were unclocked and the stage stopped (FLW-0111);
   ``flow/scripts/gate_clones.tcl`` now connects such clones. After the
   tree: -71.0 ps setup (TNS -261.7 ps, four SRAM enables), hold +10.1 ps,
   setup skew 199.7 ps.
6. **Global route.** No overflow, 38.7% of M2-M5 used (M3 50.6%), against
   1,532 overflow at 53% in R5; 986,985 um of wire. Setup -63.8 ps and hold
   -21.4 ps on its wires; the incremental route after the repair stopped on
   GRT-0229 (a usage of 65,535 on one edge), so the repair is now followed
   by a whole route: no overflow, setup -32.2 ps (TNS -464.2 ps), hold
   +3.6 ps, 980 hold buffers.
7. **Detailed route** (20 iterations, 8 threads, 1 h 51 min, 28.1 GB
   peak): 35,784 markers after the first iteration, 2,815 after the third,
   252 after the tenth, 33 at the twentieth (runs/reports/lce_bank_route.txt);
   892,422 um of wire and 864,965 vias. On its extracted wires, read back
   for each corner: setup -133.0 ps at SS, hold +0.8 ps at FF.
8. **First whole sign-off run** (``make signoff-lce_bank SIGNOFF_JOBS=4
   SIGNOFF_FLAGS=--record``, 31 minutes beside other runs,
   runs/reports/lce_bank_signoff.txt): SIGNOFF FAIL, 21 checks passed
   (bench, gate simulation, equivalence, RTL proof, coverage, mutants,
   crossings, structure, grid, IR, power, parasitics, corners, sdc and
   others). Failed, each now a row of ``signoff/pending``: routing (29 of
   the 33 markers in one spot of the logic column, x 89 to 96 um, y 130 to
   155 um, and 4 M4 spacings at SRAM ``rdata_o[0]`` pins), drc (4 M4 bends
   and a V4 spacing at that spot), lvs (5 shorts at the markers), slack
   (setup -133.0 ps at SS on 130 of 15,150 endpoints: the broadcast read
   and the entries' adders, which placed within 7 ps), electrical (403
   slew misses at SS) and clocks (port skew 90.4 ps against 55.6 ps; clock
   slew 165 ps at TT behind the 264 small gates without a tree). The run
   wrote its figures to runs/signoff.csv (``--record``). The post-route ECO
   stage (``make lce_bank-eco``) has not run on this layout.

.. image:: pictures/lce_bank_route.png
   :width: 300

.. image:: pictures/lce_bank_place.png
   :width: 300


Top clock tree and first global route (T19)
-------------------------------------------

``make lce_top-cts PARTITION_STAGE=5_cts`` and ``make lce_top-grt
PARTITION_STAGE=5_cts`` on T18's placement, with the partitions' views of
their clock-tree databases (the bank's of R6, the crossbar's of its tree
rerun on the R5 placement). Report: runs/reports/lce_top_cts.txt; map:
runs/pictures/lce_top_grt_congestion.png (no overflowed square to draw).

1. **Clock tree.** The partitions hang on tree nets near the top's mean
   register latency less their insertion delay (``u_bank0`` 603.6 ps for a
   target of 630.5 ps, ``u_bank3`` 671.5 ps, ``u_xbar`` 647.8 ps for
   638.4 ps). Setup skew 577.8 ps: the reset pipeline flop of ``u_bank0``
   (1,111 ps) against the bank's clock pin (547 ps).
2. **Timing after the tree and its repair.** Setup -298.6 ps (TNS
   -4,349 ps), hold +7.9 ps. Worst: the readback request from the command
   synchroniser (``u_req_sync.q_o``) into the enables of the per-bank
   readback clock gates, which the tree builder cloned beside the banks
   (-298.6, -273.4, -191.9 ps); the core reset into port 7's ready copy
   (-221.8 ps, T18's only miss); bank readback data into
   ``answer_value_o`` (-121.5 ps). Each is a one-cycle link across the
   strip that the RTL has to register (the readback request per bank, the
   ready copies' reset a cycle later); no RTL was changed after T18.
3. **First global route of the top** (on the placement, not the tree): no
   overflow, 16.2% of M2-M7 used (M2 40.1%, M6 11.4%), 1,732,332 um of
   wire. Over ``u_bank1``, M6 carries 25 wires of 3,349 tracks (0.7%); the
   bands above and below it carry 45% of M2 and 57% of M4. Setup -112.5 ps
   and hold -13.5 ps on its wires, before any repair.
4. Not run: the top's detailed route, GDS and ``signoff``; the bank's
   detailed route held 25 to 27 GB of the machine's 47 GB through this
   record.


Crossbar ECO route (R7)
-----------------------

``make lce_xbar-eco THREADS=4 ROUTE_THREADS=6 ROUTE_ITERATIONS=20 -o
build/lce_xbar/6_route.odb`` on the repair stage's database of R6
(``6_eco_repair.odb``, repaired again with gate cloning off). The detailed
route ended its first iteration after 27 min 45 s at 24.4 GB with
3,911,950 markers, then reported ``checkConnectivity break`` on 1,449 nets
(``north_data[172]`` through the hold buffer ``hold14609`` among them) and
stopped with a segmentation fault; nothing was written. The repair stage
removes the wires of the nets whose pins changed; the markers' count says
that the router did not take up the remaining wires as routed. The cause
is not yet found, and the crossbar's layout stays R5's.
