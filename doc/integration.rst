Integration notes
=================

These notes are for the chip team that places the engine, ``lce_top``, as a
strip between its cluster rows. They restate what the strip asks of the
chip and what it gives, with the figures of the latest layout. The function,
the ports and the rules are in Interface and function; the structure, the
clocks and the floorplan in the Implementation plan; the port budgets in
Partition budgets.

**State.** The strip is not signed off. Its latest layouts:

1. ``lce_bank``: SIGNOFF PASS, 28 checks passed (S11) on layout R17: die
   202.716 x 151.740 um, 30,760 um2 against the goal of 30,800 um2; setup
   +13.9 ps at SS, hold +4.8 ps at FF.
2. ``lce_xbar``: SIGNOFF OPEN, 26 checks passed (S12) on layout X23e,
   open only on its area goal: die 90.396 x 139.860 um, 12,643 um2 against
   the goal of 7,700 um2; setup +20.9 ps at SS, hold +4.8 ps at SS and
   +5.6 ps at FF, no slew miss.
3. ``lce_top``: the ring node takes an answer in the header cycle of an
   addressed fetch (Interface and function, R29; ``8428737``), which
   changes the top's RTL only. On it the top is laid out again on the
   partitions' final views and repaired after routing (T33e): die 989.388
   x 214.380 um, 212,105 um2, 4.62 : 1 (section 1.2). Its sign-off (S13)
   gives SIGNOFF OPEN, 25 checks passed: hold -1.1 ps at FF on one endpoint, 11 pins over the
   slew limit, port skew of ``clk`` 69.8 ps at SS against 55.6 ps and
   clock slew 94.5 ps on 2 clock pins, and the crossbar's open run;
   static drop 2.298% on VDD and 1.896% on VSS. The ring node's registers but its output
   register sit in the controller's region at the west end (``40e834a``,
   T24). The top's ECO stage now balances the port registers' clock
   arrivals and repairs hold with the top's own margin before its route of
   every net; no layout of it is signed off yet, so the hand-off stays on
   T33e.
4. Flat timing across the three final layouts fails (T33f): setup -26.9
   ps at SS on one endpoint into a bank's clock gate, hold -9.0 ps at FF
   on 53 endpoints across the partitions' edges.

Section 1.2 gives the T25/T26 outline beside T23's. Every other figure
below is T23's (at ``cc36861``, RTL frozen at ``a73bfea``, bank layout R6,
crossbar layout R5, SIGNOFF FAIL with 23 checks passed) unless its row or
sentence names another run; the state above is S13's. Figures of the hand-off and the port timing
were read from T23's DEF and sign-off tables by ``scripts/def_edges.py``
and ``scripts/port_timing.py``
(runs/reports/lce_top_handoff_t23.txt). Slack is in ps; setup at SS, hold
at FF unless said.

1. The block and its hand-off
-----------------------------

1.1 What it is
~~~~~~~~~~~~~~

One hard block with five hard partitions and one SRAM of its own: the top
(port registers, controller, group table, ring node, reset synchronisers),
one crossbar ``u_xbar`` and four shadow banks ``u_bank0`` to ``u_bank3``
(Implementation plan, section 1). Eight 256-bit ingress ports, four from
each cluster row, enter at 900 MHz (``clk``, 1.111 ns); one sequencer port
leaves at the west end; the control ring enters at the west end and leaves
at the east end on ``ring_clk`` (10 ns). 25 SRAMs in all.

1.2 Outline
~~~~~~~~~~~

The strip of this pass was floorplanned, placed and taken to its tree as
T25, then rebuilt on the same die and routed as T26 (on the crossbar's
interim views; not signed off). T23 is the last strip through sign-off,
and its figures stay beside those of T25 and T26.

.. list-table::
   :header-rows: 1

   * - Figure
     - Now (T25/T26; T26 routed)
     - Last strip through sign-off (T23)
     - Goal
     - Source of the goal
   * - Die of the strip
     - 989.388 x 214.380 um, 212,105 um2
     - 939.708 x 277.020 um, 260,318 um2
     - 215,000 um2
     - locked die-area goal; pending row ``lce_top:goals``
   * - Core of the strip
     - 987.228 x 212.220 um, margin 1.08 um all round
     - 937.548 x 274.860 um, margin 1.08 um all round
     - 720.684 x 278.640 um (die 722.844 x 280.800 um, 202,975 um2)
     - the statement of work's utilisation, 53% and 50%, applied to the
       partitions' synthesis and the top's floorplan of this pass, by
       the arithmetic of Partition budgets, section 1.5 (``make outline``)
   * - Aspect
     - 4.62 : 1
     - 3.39 : 1
     - about 3.5 : 1; 2.57 : 1 at the outline above
     - statement of work (README, Targets and results)
   * - Utilisation with the partitions
     - 65.6% at the floorplan, with the cells of synthesis (floorplan log)
     - 71.4% (floorplan check)
     - \-
     - \-
   * - ``lce_bank`` die
     - 202.716 x 151.740 um, 30,760 um2 (R16f, signed off in S8)
     - 184.680 x 214.380 um, 39,592 um2 (R6)
     - 30,800 um2
     - locked goal; met (S8)
   * - ``lce_xbar`` die
     - 90.396 x 139.860 um, 12,643 um2 (X18: X17's floorplan at 30%)
     - 111.888 x 153.360 um, 17,159 um2 (R5)
     - 7,700 um2
     - locked goal; pending row ``lce_xbar:goals``
   * - Channels between partitions
     - 10.692 um, all four (derived from the floorplan script)
     - 10.80 to 11.02 um
     - at most 12 um
     - Implementation plan, section 4

Hard instances, lower left corner from the die's. The floorplan logs of
T25 and T26 print the same die and core, not the places; their places are
derived from the floorplan script's arithmetic
(``flow/scripts/floorplan_lce_top.tcl``) with the top's settings (margin
1.08 um, bands 30.24 um, west 35.1 um, channels 10.8 um, east 8.1 um;
macros on a grid of 0.432 x 0.144 um), which gives back the logged die and
core to the nm. T23's are as its DEF
places them.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Place (um), T25/T26, derived
     - Place (um), T23
     - Orientation
   * - ``u_ctrl.u_table.u_macro``
     - ``fakeram7_256x34``
     - 1.080, 86.256
     - 1.080, 117.504
     - FN (pins face the controller)
   * - ``u_bank0``
     - ``lce_bank``
     - 36.288, 31.392
     - 36.288, 31.392
     - N
   * - ``u_bank1``
     - ``lce_bank``
     - 249.696, 31.392
     - 231.984, 31.392
     - N
   * - ``u_xbar``
     - ``lce_xbar``
     - 463.104, 37.296
     - 427.680, 61.920
     - N
   * - ``u_bank2``
     - ``lce_bank``
     - 564.192, 31.392
     - 550.368, 31.392
     - N
   * - ``u_bank3``
     - ``lce_bank``
     - 777.600, 31.392
     - 746.064, 31.392
     - N

The outline is not frozen until the strip is routed on the partitions'
final layouts; T26 is routed on the crossbar's interim views. The T25/T26
die is 1.3% under the locked 215,000 um2 but 4.62 : 1 against about
3.5 : 1: the banks of R16f are wider than they are tall. Against T23 the
strip is 49.680 um wider and 62.640 um lower, and every north and south pin
moves with the quarters of the core width (section 2.3), as do the M9
supply straps. The bank meets its goal (S8); the crossbar's stays open:
three attempts at 50% overflowed (R9a to R9c).

1.3 Hand-off files
~~~~~~~~~~~~~~~~~~

``make views`` (part of ``make signoff``) copies the hand-off set into
``build/handoff`` (not committed) from the final databases, the top flow's
partition views and the sign-off runs, and writes ``MANIFEST.txt`` with
each file's source and SHA-256 checksum; a missing source stops it. It has
not yet run on final layouts: of the three levels only the bank's (R16f) is
final. ``make lce_top-views`` writes the partitions' abstracts and timing
views, which the top's own flow reads and ``make views`` copies; no target
writes the strip's own abstract or timing views. The table gives, per file,
what ``make views`` writes, the last build of it and what is still to be
written.

.. list-table::
   :header-rows: 1

   * - File
     - In ``make views`` (``build/handoff``)
     - Last built (build folder)
     - Still to be written
   * - GDS of the strip
     - ``lce_top.gds``, from the top's ECO stage, the partitions' layouts
       merged in
     - T23 (R6, R5 inside): ``lce_top/6_final.gds``, no orphan cell
     - the SRAMs' layouts: ``fakeram7_256x34`` and the banks'
       ``fakeram7_64x256`` are abstracts with LEF pins only, so the GDS
       holds no SRAM layout
   * - Netlist of the strip
     - ``lce_top.v``, the partitions as cells
     - T23: ``lce_top/6_final.v``
     - \-
   * - Netlists of the partitions
     - not copied
     - ``lce_bank/6_final.v`` (R16f), ``lce_xbar/6_final.v`` (R5 in
       T23's build)
     - \-
   * - DEF of the strip
     - not copied
     - T23: ``lce_top/6_final.def``
     - \-
   * - LEF of the strip
     - none
     - none
     - the strip's abstract: outline, the signal pins (2,334 in T23), the
       M9 supply pins, obstructions on M1 to M9
   * - Liberty of the strip, SS, TT, FF
     - none
     - none
     - the strip's timing views, with early clock-to-output arcs of their
       own (section 7, item 3)
   * - LEF of the partitions
     - ``lce_bank.lef``, ``lce_xbar.lef``
     - ``views/lce_bank.lef``, ``views/lce_xbar.lef``: R6, R5 in T23's
       build; R16f's and X16's in T25's (the crossbar's from X16's repair
       stage, 17 M5 supply pins a net with its edge straps); R16f's and
       X18's in T26's, the crossbar's with the edge straps' pins of X17's
       floorplan
     - the crossbar's from its final database, after its ECO (X19)
   * - Liberty of the partitions, SS, TT, FF
     - ``lce_bank_{SS,TT,FF}.lib``, ``lce_xbar_{SS,TT,FF}.lib``, each
       corner written in a session of its own, the clock port without a
       driving cell (SS at 0.63 V, 100 C)
     - ``views/``: R6, R5 in T23's build; R16f's and X16's in T25's, the
       crossbar's from X16's repair stage; R16f's and X18's in T26's, the
       crossbar's interim views of X18's global route
     - the crossbar's from its final database, after its ECO (X19); early
       arcs: the FF views carry the late clock-to-output for the early one
       too (T23f)
   * - SPEF, SS, TT, FF
     - ``LEVEL_{SS,TT,FF}.spef`` of every level, sign-off's own
       extraction. The three files of a level are equal byte for byte: the
       kit has one set of RC rules for every corner
     - ``signoff/LEVEL/parasitics/{SS,TT,FF}.spef``: T23 (top), S5 (R6,
       R5); the bank's of R16f in S8's run
     - \-
   * - SDC, func and shift
     - ``LEVEL_{func,shift}.sdc`` of every level, the constraints as
       sign-off read them: resolved per mode, in ns, reference pins named
       (the same at every corner, T23)
     - ``signoff/LEVEL/timing/MODE/CORNER/effective.sdc``: T23
     - budgets in the chip's clock terms (section 3.3)
   * - Pin order
     - not copied: the committed pin-order tables (section 2.3)
     - the bank's from R16f; the crossbar's from R9d's floorplan; the
       top's from T23's floorplan, equal to T23's pins
     - the crossbar's and the top's from their final databases

2. Placing the strip between the cluster rows
---------------------------------------------

2.1 Abutment
~~~~~~~~~~~~

The strip is built in orientation N: north cluster row on its north edge,
south row on its south edge, the controller and the sequencer port at the
west end, the ring output at the east end (Implementation plan, section 4).
Mirroring it about the vertical axis would reverse every row's port order
and put the west pins on the east; it has not been built or timed so.

Pins sit on the die edge, 0.2 um long, drawn inward. Signal wires of M2 to
M6 come to within 0.06 um of the die edge, M7 to 0.116 um; cell rows start
1.08 um inside it. The strip therefore leaves no margin of its own: a
neighbour keeps its shapes outside the die outline by the layer's spacing,
and the cluster rows reach the pins either by abutting with their own pins
on the same M7 tracks or through a channel of the chip's.

2.2 Pin edges
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Pitch (um)
     - Order
   * - north
     - M7
     - 1,100 (``north0`` to ``north3``, 275 each)
     - x 1.488 to 938.192 at y 276.920
     - 0.832 or 0.896 (13 or 14 M7 tracks)
     - west to east: port ``k`` in the ``k``-th quarter of the core width;
       in a port ``vld``, ``data[0]`` to ``data[255]``, ``grp``, ``row``,
       ``eop``, bits ascending
   * - south
     - M7
     - 1,100 (``south0`` to ``south3``)
     - x 1.488 to 938.192 at y 0.100
     - as north
     - as north
   * - west
     - M6
     - 126
     - y 2.192 to 274.832 at x 0.100
     - 2.176 or 2.240
     - south to north: ``scan_out[47]`` down to ``[0]`` (y 2.192 to
       104.720), ``test_mode``, ``scan_en``, ``rst_n``, ``clk`` (113.424),
       ``ring_clk`` (115.600), ``ring_in[0]`` to ``[7]``, ``seq_data[0]``
       to ``[15]``, ``seq_vld``, ``scan_in[0]`` to ``[47]`` (y 172.304 to
       274.832)
   * - east
     - M6
     - 8 (``ring_out[7:0]``)
     - y 131.536 to 145.488 at x 939.608
     - 1.984 or 2.048
     - south to north, ``ring_out[0]`` to ``[7]``, beside the ring
       output registers, mid height

Pins are 0.032 x 0.2 um (north and south) and 0.2 x 0.032 um (west and
east), each on a track of its layer (0.016 um plus a multiple of 0.064 um).
No pin is above M7 (floorplan check, T23).

2.3 Pin order
~~~~~~~~~~~~~

Three committed tables, one a level (``doc/pin_order_lce_top.txt``,
``doc/pin_order_lce_bank.txt``, ``doc/pin_order_lce_xbar.txt``), list
every signal pin with its edge, index along the edge, layer and centre, and
a partition's M5 supply pins apart. They are generated, not edited:
``flow/scripts/pins_lce_top.tcl`` places the top's pins in its floorplan,
and ``flow/scripts/pin_order.py`` writes each table from its level's final
database, after the post-route ECO, which may add supply pins (edge
straps); ``make pin-orders``, part of ``make signoff``, writes all three.
The floorplan stages no longer write them.

1. ``lce_bank``: regenerated from R16f's signed-off database: 328 pins on
   the north edge, 335 on the south, 37 M5 supply pins a net.
2. ``lce_xbar``: still the table of R9d's floorplan (15 M5 supply pins a
   net); it follows from the crossbar's final database, X18's route after
   its ECO (X19), whose pins are those of X17's floorplan, with the edge
   strap pair placed before the pins (X16's edge straps gave 17 supply
   pins a net, 16 in R15a's floorplan).
3. ``lce_top``: still T23's, written from T23's floorplan; T23's DEF
   carries the same 2,334 pins, none moved (``scripts/def_edges.py``,
   which fails on a pin that differs). The T25/T26 outline (section 1.2)
   moves every pin; the table written from the strip's final database is
   the chip team's pin map, and the figures of 2.2 are T23's until then.

The partitions' pins are inside the strip: their tables record the top's
interface to them (Partition budgets, sections 1.1 and 1.3), not the
chip's.

2.4 Layers
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - In the top
     - In the partitions
   * - M1, M2
     - signals; supply rails (0.018 um) under the rows
     - signals; rails and followpins
   * - M3, M4
     - signals; the table's M4 supply pins
     - signals; pins on M3 (north and south ends), the crossbar's slot
       pins on M4 (west and east edges), the SRAMs' M4 pins
   * - M5
     - signals; supply straps, 0.12 um pairs every 10.8 um, and the
       table's own every 1.08 um
     - signals; pins on M5 (north and south ends); supply straps, 0.12 um
       pairs every 5.4 um, which are the partitions' supply pins (the
       crossbar from X16 on: one more pair near its east core edge, at the
       floorplan from X17 on; 17 pins a net in X16)
   * - M6
     - signals (the only horizontal signal layer over the partitions);
       west and east pins; pads of the M5 to M8 stacks
     - none
   * - M7
     - signals; north and south pins
     - none
   * - M8
     - supply, 0.6 um every 10.8 um a net over the bands; over each
       partition its own straps every 5.4 um a net
     - none
   * - M9
     - supply pins, 1.6 um every 12.5 um a net, across the strip
     - none

Top signals are routed on M1 to M7 and the top has no signal on M8 or M9
(Implementation plan, section 4; routing check, T23).

2.5 Keep-outs
~~~~~~~~~~~~~

1. The whole outline, M1 to M9: the strip uses every layer over its area,
   M9 for its supply pins, so the chip has no signal layer across the strip.
   The chip's own wires between the two cluster rows go around it.
2. The chip's M9 may join the strip's M9 straps (section 6.1); nothing
   else of the chip's lies inside the outline.
3. Inside, rows stop 1.08 um from each hard instance and from the die edge;
   no halo is asked outside the die.

3. Clocks and reset
-------------------

3.1 Clocks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period, func
     - Period, shift
     - Reaches
   * - ``clk``
     - west, M6, y 113.424 um
     - 1.111 ns (900 MHz)
     - 10 ns
     - every partition, the ports, the controller, all SRAMs
   * - ``ring_clk``
     - west, M6, y 115.600 um
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - the ring node in the west region, whose eight output registers
       sit at the east end beside ``ring_out``

Sign-off's uncertainty is 33 ps for setup and 8 ps for hold on both clocks,
with derates of 0.95 and 1.05 on cells and wires (1.10 on the table SRAM,
which has a typical view only). Modes: ``func`` holds ``scan_en`` and
``test_mode`` at 0, ``shift`` at 1 (Interface and function, section 1).

3.2 Insertion delay and skew at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock arrival at the top's own registers from the clock pin, on T23's
extracted wires, as the sign-off run lists it (ps):

.. list-table::
   :header-rows: 1

   * - Clock, registers
     - SS
     - TT
     - FF
   * - ``clk``, 3,467 registers: earliest to latest (mean)
     - 849.3 to 965.6 (903.6)
     - 691.0 to 790.9 (738.4)
     - 606.3 to 697.6 (649.3)
   * - ``clk``, port budgets' reference register
     - 903.6 (``u_ctrl.u_log.g_entry[2].entry_q[1]``)
     - 738.4 (``u_ctrl.u_log.g_entry[13].entry_q[28]``)
     - 649.3 (``u_ctrl.g_sum_pipe[3].sum_pipe_mismatch_q[5]``)
   * - ``clk``, 2,217 port registers: worst from the mean (limit 55.6,
       5% of the period)
     - 54.3
     - 47.4
     - 43.0
   * - ``ring_clk``, 82 registers: earliest to latest (mean)
     - 837.9 to 904.4 (889.1)
     - 648.7 to 738.3 (683.8)
     - 521.7 to 671.4 (569.0)
   * - ``ring_clk``, reference register
     - 888.8 (``u_ring_node.op_o[1]``)
     - 670.1 (``u_ring_node.arg_o[12]``)
     - 541.4 (``u_ring_node.left_q[2]``)

1. The chip sees the strip as one clock sink per clock with about 0.9 ns of
   insertion delay at SS behind ``clk`` and a spread of 116.3 ps over its
   registers. The delay comes from the west-edge pin: the top's trunk runs
   to a split point in the channel west of the crossbar (422.2, 138.5 um)
   and each partition hangs from it at the latest register less its view's
   insertion delay; ``u_bank3``'s pin, about 534 ps from the west edge, sets
   the latency of every register (Runs, T22 item 8).
2. Inside, the partitions' clock pins arrive at 525.1 to 546.3 ps (banks)
   and 594.0 ps (crossbar) at SS, placement estimates of the tree stage
   (Runs, T23 item 2); their own trees follow.
3. Clock slew: 330.0 ps at TT on the 28 clock pins of the ring output
   registers' leaf, against 60 ps (open, section 7).

3.3 Port budgets
~~~~~~~~~~~~~~~~

Every budget of the top's constraints (``flow/constraints/lce_top.sdc``,
PORT BUDGETS) counts from the clock arrival at the reference register of its
clock (3.2), which the constraints take from ``at_mean_arrival``: an input
delay of 450 ps means the word reaches the pin 450 ps after the edge that
the strip's mean register sees. Worst slack on T23 for the endpoints whose
worst path starts at, or ends on, the port group (``scripts/port_timing.py``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Max, min delay (ps)
     - Setup slack, SS
     - Hold slack, FF (failing endpoints)
   * - ``north*_*`` inputs
     - func
     - 450, 0
     - +84.0 (``vld``); data +162.6
     - -20.4 data (59), -3.7 ``grp`` (7) and ``row`` (6), +12.2 ``eop``,
       +16.9 ``vld``
   * - ``south*_*`` inputs
     - func
     - 450, 0
     - +97.4 (``vld``); data +198.9
     - -37.0 ``vld`` (3), -31.1 data (589), -22.1 ``grp`` (19), -21.4
       ``row`` (21), -18.3 ``eop`` (1)
   * - ``seq_vld``, ``seq_data`` outputs
     - func
     - 555, 0
     - +178.7
     - +65.0
   * - ``ring_in`` inputs
     - both, on ``ring_clk``
     - 4,000, 0
     - +4,126.4
     - -35.6 (12)
   * - ``ring_out`` outputs
     - both, on ``ring_clk``
     - 4,000, 0
     - +5,829.4
     - +177.0
   * - ``scan_in``, ``scan_out``
     - shift, on the 10 ns clocks
     - 4,000, 0
     - +4,809.3 in, +4,919.4 out
     - +5.5 in, +36.3 out
   * - ``scan_in``, ``scan_out``
     - func
     - setup cut, min 0
     - \-
     - as shift
   * - ``scan_en``, ``test_mode``
     - held by case analysis in both modes
     - \-
     - \-
     - \-
   * - ``rst_n``
     - both
     - 1,111 to the synchronisers' first stage, no hold
     - +85.3
     - \-

Every input is modelled as driven by a ``BUFx4_ASAP7_75t_R`` and every port
loaded with 5 fF; transitions are held under 320 ps. The chip therefore
drives each input with at least that buffer's strength and puts a buffer
within about 29 um of M5 (5 fF at 0.172 fF/um, Partition budgets, section
2) of each output.

What the budgets ask of the chip:

1. Setup: the chip's launching and capturing registers of a port see
   ``clk`` at the strip's reference arrival, 903.6 ps after the strip's clock
   pin at SS. Any difference counts against the 450 ps (inputs) or 555 ps
   (outputs); the cluster then has 450 ps from its clock edge to the strip's
   pin.
2. Hold: the minimum delays are 0, and T23 misses them at FF on 717 port
   endpoints (-37.0 ps worst). Until a repair closes them (T23e reaches
   +5.0 ps at FF on estimates), an input may not change before the
   failing figure of its group after the reference edge: 37.0 ps on the
   south ports, 20.4 ps on the north ports, 35.6 ps on ``ring_in``. At TT
   the south ports miss by up to 16.3 ps (85 endpoints) and ``ring_in`` by
   7.3 ps; at SS only ``ring_in``, by 15.5 ps.

3.4 Reset
~~~~~~~~~

``rst_n`` is active low and asynchronous to both clocks. A two-flop
synchroniser per domain (``u_core_reset_sync``, ``u_ring_reset_sync``)
samples it; every flip-flop behind uses a synchronous reset, since no ASAP7
scan flip-flop has an asynchronous one (Implementation plan, section 2).
The core reset reaches each partition through a pipeline register of its
own in the top and is registered once more inside, so the banks and the
crossbar leave reset together, two ``clk`` cycles after the controller.
What the chip provides (Interface and function, section 1):

1. ``rst_n`` low for at least 4 ``ring_clk`` periods (40 ns in func) with
   both clocks running (R1); the domains enter reset only on clock edges.
2. One pin for both domains; neither is reset alone (R3).
3. Port words are taken only after ``ready``, which rises when the table's
   256-cycle sweep ends: a word captured on edge 259 or later after the
   first edge that samples ``rst_n`` high is accepted (R20). The host reads
   ``ready`` in the status over the ring before it starts traffic.

The constraints bound ``rst_n`` by one ``clk`` period to the first stage of
each synchroniser, with no hold check; sign-off lists it as a reset
crossing.

4. The control ring through four engines
----------------------------------------

4.1 Path
~~~~~~~~

The ring carries one 8-bit symbol per ``ring_clk`` cycle from ``ring_in``
(west edge) to ``ring_out`` (east edge) through one register stage in each
engine (Interface and function, R28): ``ring_in`` feeds the parser and the
output register's next value without a register of its own, and
``ring_out`` is that register (``u_ring_node.out_q``). The register sits at
the east end beside the pins, so the path from ``ring_in`` crosses the strip
in the cycle; at 10 ns it has 4,126.4 ps of setup slack at SS (3.3).

Chaining: each engine's ``ring_out`` drives the next engine's ``ring_in``,
the first engine's ``ring_in`` comes from the host and the last engine's
``ring_out`` returns to it. Four engines add four ``ring_clk`` cycles to a
frame's trip. A frame's header addresses an engine by hop count, the
first engine after the host at hop 0; a ring holds at most 16 engines
(R28). The ring domain meets ``clk`` only at the ring node's request and
acknowledge, each through a two-flop synchroniser with its fields held
(Implementation plan, section 2); ``ring_clk`` needs no phase or frequency
relation to ``clk`` beyond its own 10 ns period.

4.2 Timing between engines
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine's budgets give the chip 4 ns of the 10 ns period on each side
of the link, counted from the ring reference register's edge (3.2), with
minimum delays of 0. From T23's slacks, with both engines of a link as
T23 and their ``ring_clk`` pins on the same edge (derived; no run times two
engines together):

1. Setup, at SS: ``ring_out`` is at its pin about 0.14 ns after its
   reference edge (10 ns less 4 ns, 33 ps and its 5,829.4 ps of slack), and
   the next engine's ``ring_in`` may arrive up to about 8.13 ns after its
   own (4 ns and 4,126.4 ps of slack). About 8.0 ns are left for the link's
   wire and repeaters and for any lead of the receiving engine's
   ``ring_clk`` over the sending engine's.
2. Hold, at FF: ``ring_out`` changes no sooner than 185 ps after its
   reference edge (8 ps of uncertainty and 177.0 ps of slack), and
   ``ring_in`` needs 35.6 ps (its -35.6 ps at a minimum delay of 0). The
   receiving engine's ``ring_clk`` may lag the sending engine's by about
   149 ps plus the link's own delay.
3. The ring output registers' clock leaf has 330 ps of clock slew at TT
   (open); both figures above include it.

5. Scan
-------

5.1 Chains
~~~~~~~~~~

48 chains, stitched by place after global placement, per level and per
clock, never across clocks (Implementation plan, section 3; Interface and
function, R4). Every flip-flop is an ASAP7 ``SDFH`` scan flip-flop, whose
only output is inverted, so a chain inverts once per flop. Lengths and
inversions as traced on T23's routed netlists (run CF7):

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - Level
     - Clock
     - Flops per chain
     - Inverts
   * - [6:0]
     - top's own
     - ``clk``
     - 495 (chains 0, 1, 2, 4, 5), 496 (3, 6)
     - odd (0, 1, 2, 4, 5), even (3, 6)
   * - [7]
     - top's own (ring node)
     - ``ring_clk``
     - 82
     - even
   * - [15:8]
     - ``u_xbar`` chains 0 to 7
     - ``clk``
     - 567 (bits 8, 12), 568 (the rest)
     - odd (8, 12), even (the rest)
   * - [23:16], [31:24], [39:32], [47:40]
     - ``u_bank0`` to ``u_bank3``, chains 0 to 7 each
     - ``clk``
     - 830 (the first bit of each byte), 831 (the rest)
     - even (830), odd (831)

34,679 scan flops, all on chains. The longest chain holds 831 flops: a load
takes 831 shift cycles, 8.31 us at 10 ns. Chains 8 to 47 are the
partitions' own chains, each passed through the top with buffers only.

5.2 Ports and modes
~~~~~~~~~~~~~~~~~~~

``scan_in[47:0]`` and ``scan_out[47:0]`` are on the west edge, the inputs to
the north and the outputs to the south (2.2); ``scan_en`` and ``test_mode``
beside ``clk``. In shift both clocks run at 10 ns, ``scan_en`` selects every
scan input and enables every clock gate, and ``test_mode`` holds every SRAM's
chip enable low (R4). ``scan_en`` and ``test_mode`` change only while both
clocks run at 10 ns, a whole period before the next rising edge of ``clk``;
capture is at the shift rate, with no at-speed launch or capture (R4a).
R4a binds the chip's test controller, and no bench checks it (README,
Open: scan_en exception).

5.3 Lock-ups
~~~~~~~~~~~~

None. No chain crosses a clock domain, and no chain joins two partitions or
a partition and the top's flops, so no chain has a clock-to-clock or
level-to-level hop that a lock-up would cover. Static timing in the shift
mode covers the shift paths: on T23 setup passes (scan ports +4,809.3 and
+4,919.4 ps at SS) and hold misses at SS by 32.0 ps inside the ring node
(5 endpoints, ``answer_code_q`` into ``answer_value_q``'s scan input) and at
FF by 37.0 ps on the ports of 3.3, as in func.

5.4 How the chains were checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each chain is traced from ``scan_out`` back to ``scan_in`` and forward, then
flushed for 3 x (longest chain + 64) cycles at 10 ns on the kit's cell
models with ``scan_en`` and ``test_mode`` high; every ``scan_out`` has to
show its ``scan_in`` after the traced count of flops, inverted once per
flop, and every traced flop its bit (Runs, Chain flush).

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Result
     - Time
   * - CF1
     - ``lce_bank`` (R6)
     - PASS, 8 chains of 830 and 831
     - 253 s
   * - CF2
     - ``lce_xbar`` (R5)
     - PASS, 8 chains of 567 and 568
     - 90 s
   * - CF3
     - self-test on spoiled crossbar copies
     - 7 of 7 spoils fail
     - 99 s
   * - CF4, CF5
     - ``lce_top`` (T20) with the partitions; self-test
     - PASS, 48 chains; 5 of 5 spoils fail
     - 1,785 s; 1,486 s
   * - CF6
     - ``lce_top`` (T21b, frozen RTL)
     - PASS, 48 chains, 34,679 flops
     - 1,781 s
   * - CF7
     - ``lce_top`` (T23) with R6 and R5
     - PASS, 48 chains, 34,679 flops, 2,685 shift cycles
     - 33 min 38 s

The models carry no delays: the flush proves connectivity, inversion and
modes, not shift timing. No flush has run with timing.

6. Power
--------

6.1 Connection
~~~~~~~~~~~~~~

The supply pins are M9 straps across the strip, from y 1.071 to 275.949 um:
VDD 75 straps 1.6 um wide, centred at 10.455 um plus multiples of 12.5 um
(to 935.455 um); VSS 75 straps centred at 4.205 um plus multiples of 12.5 um
(to 929.205 um) and one 0.8 um strap at 932.196 um (y 24.880 to 252.280 um).
VDD and VSS alternate 6.25 um apart. The strip is fed at the bumps'
footprints on M9, one feed per rail every 50 um (Implementation plan,
section 3): a feed every 50 um falls on every fourth M9 strap of its net.
Sign-off's grid check passes on T23: both nets fed, nothing cut off, no
port with power and ground crossed.

6.2 Grid
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Where
     - Grid (T23: PG8)
   * - Top rows
     - M1 and M2 rails 0.018 um; M5 pairs of 0.12 um every 10.8 um, and a
       pair 0.3 um inside each row end beside a partition; M2 to M5 stacks
   * - Top, over the bands
     - M8 0.6 um every 10.8 um a net, VDD and VSS 5.4 um apart; M5 to M8
       stacks of three rows of 78 nm cuts
   * - Over each partition
     - M8 of its own, 0.6 um every 5.4 um a net, full M5 to M8 stacks on
       the partition's M5 pins
   * - Across the strip
     - M9 1.6 um every 12.5 um a net (the pins); M8 to M9 cuts of 114 nm
   * - Group table
     - M5 every 1.08 um over its M4 supply pins
   * - Inside the partitions
     - M1 rails, M2 followpins, M5 pairs of 0.12 um every 5.4 um
       (Partition budgets, section 1.4)

The flow's grid is now PG9: over each partition its M8 comes in VDD-VSS
pairs 0.2 um apart every 5.4 um, one pair centred on the middle of the
partition's supply pins. It is estimated on T23's placement, not built in a
layout (6.3).

6.3 IR drop
~~~~~~~~~~~

The static drop budget of 3% is shared: 2.5% for the top, from the bumps to
the partition pins and the top's own cells, and 0.5% inside each partition
(Implementation plan, section 3; Design review, DR-10). 2.5% of 0.7 V is
17.5 mV.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - Top, partitions' modelled points
     - 2.5%
     - 2.209%, 15.5 mV at ``u_bank0``: pass
     - 2.949%, 20.6 mV at ``u_bank1``: fail
     - T23 sign-off (grid PG8)
   * - Top's own cells
     - 2.5%
     - 8.6 mV worst
     - 11.5 mV worst
     - T23 sign-off, maps of the top's cells
   * - Top with PG9, estimate
     - 2.5%
     - banks 12.4 mV, crossbar 8.6 mV, table 9.5 mV, top's cells 6.8 mV
     - banks 14.4 mV, crossbar 10.2 mV, table 3.4 mV, top's cells 9.6 mV
     - PG9, on T23's placement and watts (estimate, not a layout)
   * - ``lce_bank``
     - 0.5%
     - 0.375% (2.63 mV): pass
     - 0.379% (2.65 mV): pass
     - S5 (layout R6)
   * - ``lce_xbar``
     - 0.5%
     - 0.733% (5.13 mV): fail
     - 0.774% (5.42 mV): fail
     - S5 (layout R5)

What the figures model, and what they leave out:

1. Supplies are ideal over each M9 strap's whole length. The drop along
   M9 from the bumps' footprints to the rest of each strap is not in the
   figures and has not been estimated.
2. The top's check draws each partition's whole current at one node, the
   middle of its supply pins; a partition draws along the pins' length.
   The figure at a partition is a model of its pins, not of its draw
   (Runs, PG1 to PG9, item 4).
3. Activity comes from a run without cell delays (glitch power left out),
   and the SRAMs' power is what their views and the configuration state:
   estimates.

6.4 Current draw
~~~~~~~~~~~~~~~~

357.8 mW at TT on the bench's workload in func (3,790.7 ns, 1,356.3 nJ;
T23 sign-off): four banks at 69.2 mW each (their own runs, S5), the crossbar
29.1 mW, the group table 4.6 mW and the top's own cells 47.3 mW (the rest).
At 0.7 V that is 511 mA from each rail on average (power over voltage), of
which about 99 mA enters each bank and 42 mA the crossbar through their M5
pins. Mean power over the workload only: no peak, vector-based dynamic drop
or power-up current has been run.

7. Open items for integration
-----------------------------

From the sign-off pending list, the README's open list and the runs. Each
item says what it means for the chip.

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 30

   * - #
     - Item
     - State
     - What it means for integration
   * - 1
     - Crossbar and strip not signed off (pending rows ``lce_top:levels``
       and every other row below)
     - the bank SIGNOFF PASS, 28 checks passed (S11, R17); the
       crossbar SIGNOFF OPEN on its area goal alone (S12, X23e); the
       strip on the new ring node after its post-route ECO (T33e)
       SIGNOFF OPEN, 25 checks passed (S13); flat timing fails (T33f)
     - Every hand-off file of the strip is first-pass; none is for
       release.
   * - 2
     - Top slack (``lce_top:slack``)
     - S13 (T33e): setup +18.1 ps at SS, hold -1.1 ps at FF on one
       endpoint (the controller's readback line into ``u_bank3``); flat
       timing (T33f): setup -26.9 ps at SS into a bank's clock gate and
       hold -9.0 ps at FF on 53 endpoints across the partitions' edges.
       T23 (earlier ring node): setup -85.3 ps at SS, hold -37.0 ps at FF
       on 747 endpoints
     - The ports meet setup (3.3, T23). Hold at the ports binds the chip
       until a routed strip meets it: T23's minimum input delays of
       37.0 ps (south), 20.4 ps (north) and 35.6 ps (``ring_in``) at FF.
       S13 meets hold at the ports at both corners.
   * - 3
     - The partitions' FF views carry the late clock-to-output for the
       early one (T23f)
     - the top's hold on paths launched in a partition is optimistic by
       the partition's early-to-late spread, 14 ps on the banks'
       readback data; flat timing finds 49 more failing endpoints, to
       -12.6 ps
     - Inside the strip, not at its pins. A Liberty view of the strip
       built the same way would carry the same optimism; the views need
       early arcs of their own.
   * - 4
     - Flat timing across the levels (T23f)
     - func setup -129.8 ps at SS, inside R6's banks (their own -133.0
       ps); hold as the top's run; R16f's bank meets setup on its own
       (+11.5 ps, S8), not yet timed flat
     - T23's strip misses 900 MHz at SS by about 130 ps inside its
       banks; flat setup at FF is +259.4 ps, and TT was not run flat.
       Flat timing closes only on the final layouts of all three levels.
   * - 5
     - Top slews (``lce_top:electrical``)
     - 160 pins over 320 ps at SS (worst 616 ps, the crossbar's slot data
       to ``u_bank3``); T23e leaves 35 on estimates. T26: 154 slew
       misses on the route's wires, 2 after its ECO repair on estimates,
       16 after its route (T26e)
     - Inside the strip; the timing of those nets moves with the repair.
   * - 6
     - Ring clock leaf (``lce_top:clocks``)
     - clock slew 330.0 ps at TT on the 28 ring output register clock
       pins (limit 60 ps, T23); the leaf repeaters are in the tree stage;
       T26 (routed, not signed off) clocks the ring output registers 180
       ps before the budget's reference register
     - ``ring_out``'s clock-to-output moves when the leaf is buffered;
       the margins of 4.2 are T23's (T26: hold -87.0 ps at SS on
       ``ring_out``).
   * - 7
     - Top IR (``lce_top:ir``)
     - VSS 2.949% against 2.5% at the banks' modelled point (T23),
       3.33% with the bank's own 0.38% (S5, R6) against the 3% in all;
       PG9 estimated at 14.4 mV, not built; the drop from the bumps along
       M9 not modelled
     - The 2.5% share is not yet shown met; the chip adds its own
       bump-to-M9 drop, which the figures leave out (6.3).
   * - 8
     - DRC of the strip (``lce_top:drc``, ``lce_xbar:drc``; the bank's
       row closed in S8)
     - T23: the deck ran on 527 of the strip's 2,632 windows: R6's own 6
       M4 bends and 1 V4 spacing in ``u_bank0`` and ``u_bank1`` (one
       macro, so in all four banks); the crossbar's 16 M4 hits in its own
       run (S5, R5); 112,663 markers in 15 rules that stock blocks break
       too, not judged. R16f passes the bank's own drc check (S8)
     - T23's merged GDS is not DRC-clean, and most of its area has not
       been checked; the chip's own deck run over the strip will find at
       least these.
   * - 9
     - Partition routing and LVS (``lce_xbar:routing``,
       ``lce_xbar:lvs``; the bank's rows closed in S8)
     - bank: R16f routed without a marker, LVS passes (S8); R6, in T23:
       33 router markers, 5 LVS shorts (VDD and VSS among them).
       Crossbar, R5: 1,448 markers, 413 router shorts, 165 LVS shorts;
       its ECO route stopped on a segmentation fault (R7). At 30%: X18
       ends 20 iterations with 75 markers (36 end-of-line keep-outs, 23
       metal spacings, 8 shorts; 61 of them at x 40 to 50 um, y 30 to 50
       um); its ECO route, which keeps the route's wires (X19), stood at
       260 markers after 13 of 20 iterations (16,630 after the first)
       when this pass closed (X16's route of every net was stopped at 1,374 after 12)
     - T23's GDS carries these shorts, R6's four times over; a strip on
       R16f carries none of the bank's. The top's LVS passes because it
       traces the partitions to their pins only.
   * - 10
     - Partition slack, slew and clocks (the crossbar's rows; the bank's
       closed in S8)
     - bank R16f: setup +11.5 ps at SS, hold +5.0 ps at FF, slews and
       clocks pass (S8); R6 (S5), in T23: setup -133.0 ps at SS, 403 slew
       misses, port skew 90.4 ps, clock slew 165 ps at TT. Crossbar, R5
       (S5): setup -121.6 ps, hold -7.4 ps, 187 slew misses, port skew
       116.8 ps. X18 (30%, 90 ps of setup margin at global route):
       setup -31.6 ps at SS, hold +4.0 ps at FF, 42 slew misses on the
       route's wires (the route took 84.9 ps of setup, R15b's 92.7 ps);
       X19's repair reaches +20.2 ps at SS and +5.5 ps at FF, its route
       not ended
     - The crossbar's views, and so the top's timing of it, change with
       its final database after the ECO; T26 reads interim views of
       X18's global route (1.3); on T26's worst setup path 462 ps from
       the crossbar's clock pin to its slot output at SS.
   * - 11
     - Crossbar IR (``lce_xbar:ir``)
     - 0.77% against its 0.5% share, at the south-east output buffers
       (S5, R5); an M5 strap pair near the east core edge gives 0.43% on
       R15b's wires (X16i); X17's floorplan places it before the pins, so
       X18 carries it; not yet signed off
     - The sum stays under 3% while the top's drop at the crossbar stays
       under 2.23%: 1.94% (13.6 mV, VSS) at its modelled point in T23's
       sign-off. At the banks the sum is 3.33% on VSS (item 7, T23).
   * - 12
     - Die-area goals (``lce_top:goals``, ``lce_xbar:goals``; the bank's
       met in S8); utilisation missed (README, Open)
     - strip 212,105 um2 (T25/T26, T26 routed; T23 260,318) against
       215,000 um2, but 4.62 : 1 against about 3.5 : 1; crossbar 12,643
       um2 (X18, 30%) against 7,700 um2 (50%): three attempts at 50%
       overflowed (R9a to R9c); the bank 30,760 against 30,800 um2 (S8,
       R16f)
     - The chip's floorplan should plan for the T25/T26 outline, 989.388
       x 214.380 um (1.2), in place of T23's; it is frozen only when the
       strip is routed on the partitions' final layouts (T26 is on the
       crossbar's interim views). A crossbar nearer its goal would narrow
       the strip and move its pins and M9 straps (2.3).
   * - 13
     - SRAM views
     - ``fakeram7_256x34`` and ``fakeram7_64x256`` are abstracts: no
       layout, typical-only timing (derate doubled), power as stated
     - The chip supplies the SRAMs' layouts; paths through the table are
       estimates.
   * - 14
     - Checks the kit cannot make
     - no LVS deck (metal and vias traced to the cells' pins, no device
       extracted); no antenna rules
     - Device-level LVS and antenna checks of the strip are the chip's.
   * - 15
     - Hand-off target
     - ``make views`` writes the set and its manifest (1.3); not yet run
       on final layouts; no target writes a LEF or Liberty of the strip
     - The chip reads ``build/handoff`` once ``make signoff`` has run on
       the final layouts, and the build's files of 1.3 until then.
   * - 16
     - Cell count (README, Open)
     - 253,391 cells at synthesis against a planned 110,000
     - Area and power above the statement's plan (6.4 is measured on
       T23's netlist, 226,099 cells with the frozen RTL's banks).
   * - 17
     - Scan capture (README, Open: scan_en exception; Scan)
     - R4a is met by the tester, not checked by a bench; no chain flush
       has run with timing
     - The test controller keeps ``scan_en`` and ``test_mode`` changes
       within R4a and captures at the shift rate (5.2).
   * - 18
     - Mutants (README, Open)
     - one survivor in the top (the collision counter's clock enable),
       two in the partitions that no run of the top can catch
     - None at the pins; the bench passes 15 of 15 items on the frozen
       RTL.
