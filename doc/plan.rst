Implementation plan
===================

The engine is built as one block, ``lce_top``, in ASAP7 at 900 MHz. The top
holds the port registers, the convergence controller with its group table
and the ring node. It places one crossbar partition, ``lce_xbar``, at the
center of a long strip and two shadow bank partitions, ``lce_bank``, on each
side. The statement of work (Requirements, Targets) sets every target below.
The ports, the pipeline and the function rules are in Interface and function;
this document gives the structure, the floorplan, the clocking and the sizes.

1. Structure
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Holds
     - Macros
   * - ``lce_top``
     - 1
     - P stage of the eight ports, controller (group table, decision,
       oscillation log, status), ring node, reset synchronisers
     - one ``fakeram7_256x34``
   * - ``lce_xbar``
     - ``u_xbar``
     - XI and XO stages, eight slot selects with collision detection, EOP
       merge queue
     - none
   * - ``lce_bank``
     - ``u_bank0`` to ``u_bank3``, west to east
     - copy index table, BI stage, ``HistDepth`` + 1 copies of each half,
       compare and popcount, per-group accumulators, readback
     - 2 x (``HistDepth`` + 1) ``fakeram7_64x256``

``HistDepth`` is 2, so each bank holds six SRAMs and the engine 25 macros.
Both the port-to-compare latency (6 cycles) and the decision latency (11
cycles, the bound) are set by the register count of the pipeline table in
Interface and function, section 4, and not by the floorplan. The decision
took its spare cycle for a register stage on the bank summaries along the
strip (stage T), since the 940 um strip left the far banks' summaries no
time for the controller's logic in the same cycle. Every one of the
32 port-bank pairs passes through the same registers (P, XI, XO, BI, S, C),
so the compare latency is equal for all of them by construction, and the
latency bench measures it for each pair.

Ring commands are outside the pipeline table: the four-phase handshake
waits for each answer. A shadow readback crosses the strip twice, and each
crossing has a register stage of its own at its far end: the request is
decoded beside the bank from its own copies of the start, op and argument,
and each bank's answer is registered in the controller before the bank
select. This adds two cycles to a readback, whose acknowledge rises 8
cycles after the command starts when the bank's first cycle is idle
(Interface and function, section 5).

2. Clocks and reset
-------------------

``clk`` (1.111 ns) drives every partition; each partition has its own clock
tree. The top builds its tree for its own registers and then hangs each
partition's clock pin on the tree net whose arrival is nearest the top's mean
register latency less the insertion delay that the partition's timing view
gives. The SRAM clock pins join an ungated leaf of the register tree of
their level, not a separate macro tree. In a partition, only the port's net
and gated nets of at least 24 flops get trees; the bank's 256 accumulator
clock gates drive their 17 flops each directly, within the entry's tile of
the accumulator array (section 4). A gate whose registers arrive on average
more than 25 ps after the level's mean register latency takes its clock from
an earlier net of the tree, and one whose registers arrive more than 25 ps
before it takes buffers, after it when it has no tree and ahead of it
otherwise, so that the port registers stay within the 5% of the period that
sign-off allows (``flow/scripts/clock_balance.tcl``). Each gate and balance
buffer that drives registers is then sized for sign-off's 60 ps of clock
slew. ``ring_clk`` (10 ns,
asynchronous) reaches only the ring node in the top's west region.

The two domains meet only at the ring node's request and acknowledge, each
through a two-flop synchroniser, with the command and answer fields held
stable while the handshake signal that qualifies them is high. Those fields
are constrained with a maximum delay of one ``clk`` period and no hold check;
the synchronisers themselves are listed as crossings in the sign-off
configuration.

``rst_n`` is sampled by a two-flop synchroniser in each domain. The core
reset reaches each partition through a pipeline register of its own in the
top, which placement puts partway along the strip, and is registered once
more inside each partition. It does not reach the ports' copies of
``ready``: they load the controller's next value of ``ready``, which the
controller's own reset clears, so they fall one cycle after the controller's
``ready``, and the partitions' reset drops the word taken in that cycle
(Interface and function, R6). No flip-flop has an
asynchronous reset, because no ASAP7 scan flip-flop has one.

3. Test and power intent
------------------------

Every flip-flop becomes an ASAP7 ``SDFH`` scan flip-flop in the flow. Chains
are stitched by location after global placement, per level and per clock,
with at most about 1,000 flip-flops each: eight chains in each partition and
eight in the top (seven on ``clk``, one on ``ring_clk``). Clock gates
(``ICGx1``) sit on every register group with a natural enable, with their
test enable on ``scan_en``. ``test_mode`` holds the SRAM chip enables low.

Flip-flops, clock buffers and most logic are LVT; SLVT is used by synthesis
and repair only where timing needs it, and the share is held under 28% of
cells.

The static IR-drop budget of 3% is shared: 2.5% for the top, from the bumps
to the partition pins and the top's own cells, and 0.5% inside each
partition. Partitions use M1 rails with M2 followpins and M5 straps, which
also cross the SRAMs' M4 supply pins. The top adds M8 and M9 straps joined
to the partitions' M5 by via stacks and is fed at the bumps' footprints on
M9, one feed per rail every 50 um.

4. Floorplan
------------

The strip follows the data flow. The north row's ports enter on the north
edge and the south row's on the south edge, each port under its cluster in
the row's pin order: port ``k`` of a row spans the ``k``-th quarter of the
core width, bits ascending west to east, on M7. The sequencer port, the ring
input, clocks, reset and scan pins are on the west edge, and the ring output
on the east edge.

.. code-block:: text

    north pins:  |  north0   |  north1   |  north2   |  north3   |
    +------+----------------------------------------------------------+
    |      | north band: P registers under the pins, port words      |
    | ctrl |-------+--+-------+--+-------+--+-------+--+-------+------|
    | seq  | bank0 |ch| bank1 |ch| xbar  |ch| bank2 |ch| bank3 | ring |
    | ring |       |  |       |  |       |  |       |  |       | out  |
    |      |-------+--+-------+--+-------+--+-------+--+-------+------|
    |      | south band: P registers, port words                      |
    +------+----------------------------------------------------------+
    south pins:  |  south0   |  south1   |  south2   |  south3   |

Bank partition. Each SRAM has its 521 signal pins on one 46.8 um edge on
M4, and horizontal routing cannot cross an SRAM inside the partition (M1 to
M4 blocked, M5 vertical). The copies of half 0 are stacked in the west
column, mirrored so that their pins face east, and those of half 1 in the
east column, facing west. A central logic column holds BI, compare, popcount
and the accumulators, so each SRAM's pins enter the logic straight. All bank
pins sit at the logic column's north and south ends, half 0's slot inputs on
the north and half 1's on the south, on M3 and M5. The core is as tall as
the SRAM stack and a 4.32 um band above and below it and as wide as 53%
utilisation needs (Partition budgets, section 1.1). The 256 accumulator
entries stand in an array of 16 x 16 tiles over most of the logic column,
each with its clock gate, flops and adder, in the order that a free global
placement gives them, since the synthesised read pairs the entries at
random (runs R10). All four banks are the same unmirrored macro. Rows of SRAMs were rejected because a 14 um escape
gap holds about 480 usable vertical tracks for 521 pins.

Crossbar partition. The port words enter its north and south edges and the
slot words for banks 0 and 1 leave its west edge, those for banks 2 and 3
its east edge. The function is bit-sliced, and so are the pins: bit b of the
four ports of an edge stand side by side, bits ascending west to east, so
that slice b's port bits come down and up one column; on the west and east
edges bit b of the four slots stand side by side, in bands that put slice
b's row where its column's tile lies, so that each slice's 8:1 selects sit
where its column meets its row and each word crosses the block once. Its
height is at least what its 1,120 slot pins an edge need on M4 (107.5 um);
its area is set by its wiring (Partition budgets, section 1.2).

Top. West of the crossbar about 1,100 port-word wires run east and about 550
slot wires for ``u_bank0`` run west over ``u_bank1``. Above a partition the
top has only M6 as a horizontal layer (about 1,990 usable tracks over a 170
um bank at the router's 75%), so the bands carry port words on M2, M4 and
M6, and M6 over the banks carries the rest and the slot words. The bands are
sized from that count and confirmed at the first global route of the top.
Channels between partitions are at most 12 um.

Layers: partitions M1 to M5; the top's signals up to M7; M8 and M9 for power.

5. Sizes
--------

The statement of work plans the bank at 19,000 cells, the crossbar at 22,000
and the top at 11,000, about 110,000 in all with 25 SRAMs. The first
synthesis (ORFS, LVT and RVT, slow corner, ``make lce_bank-synth`` and the
like) gives about twice that, so the planned sizes are corrected here to it.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesised cells
     - Flip-flops
     - Clock gates
     - Cell area
   * - ``lce_bank`` (each of 4)
     - 19,000
     - 54,291
     - 6,647
     - 271
     - 6,717 um2 and 6 SRAMs
   * - ``lce_xbar``
     - 22,000
     - 27,188
     - 4,542
     - 27
     - 3,639 um2
   * - ``lce_top`` (own)
     - 11,000
     - 9,039
     - 3,549
     - 53
     - 1,429 um2 and 1 SRAM
   * - All levels
     - about 110,000
     - 253,391
     - 34,679
     - 1,164
     -

The bank dominates. Its 256 accumulator entries of 17 bits each, with a
taint flip-flop, take about 4,600 flip-flops; each entry adds its own
update in place (a 16-bit saturating adder per entry), so that only the
broadcast group's entry is read through a 256-way select. The first RTL
read each entry through three 256-way selects and wrote it through a
shared adder: 44,027 cells, but its selects converged in the middle of the
logic column and the bank's global route overflowed there (run R5). The
adders cost 3,441 cells and 340 um2 more (run R6). The read as a tree of
2:1 selects by the group's bits (run R13) costs 6,823 cells and 404 um2
more than the one-hot read of ``a73bfea`` and cuts the read's placed wire
from 270 to 98 mm.
Nothing was padded or cut to reach a count.

``HistDepth`` is 2. Each further step adds two SRAMs and about 3,000 cells per
bank, which moves the total further from the planned 110,000, so the first
synthesis confirms the planned depth. The locked size limits give 38,000
cells for the bank, 44,000 for the crossbar and 22,000 for the top, twice the
statement of work's planned sizes; the sign-off size check, at 1.5 times
those, passes all three levels.

The top's count is that of the RTL of ``a73bfea`` (``make
build/lce_top/1_synth.v``), whose controller registers each bank's summary
on its way across the strip, keeps a reset pipeline register per partition
and local copies of the readback argument and of ``ready``, and registers
each bank's readback answer: 140 flip-flops and 122 cells more than the RTL
of ``4bd4532`` (8,917 cells, 3,409 flip-flops, 1,386 um2), of which 136 are
the answer registers and 4 the second readback start copies. Cell areas
leave the SRAMs out.

At 53% utilisation the bank's core would be 142.5 x 203.0 um (planned 143 x
170 um) and the crossbar's 60.4 x 121.0 um, but neither routed on M2-M5 at
those figures (runs R1 to R4; the crossbar by bit slice at 50%, R9a to R9c).
Through run R6 the bank's logic column was widened to 116 um at 41%. The bank
is now at 54.3% on a core of 200.6 x 149.6 um, as tall as its SRAM stack, with
its accumulator entries in an array and its read as a select tree (runs R10,
R13, R16; Partition budgets, section 1.1); the crossbar's core is 88.2 x
137.7 um at 30% (R15a; 80.5 x 125.8 um at 36% in R9d, which did not route in
detail; 109.7 x 151.2 um at 22% in R5), and the statement of work's 50% for it
is missed. The strip is 939.7 x 277.0 um with R6's bank and R5's crossbar
(T23) and 989.4 x 214.4 um with both new partitions (floorplan of T25,
4.62:1; Partition budgets, section 1.5).
