Partition budgets
=================

This document derives the floorplans of the two partitions, ``lce_bank`` and
``lce_xbar``, and the delays that their constraints give each port. Times are
at the slow corner (SS) unless a row says otherwise; ps and fF as in the SDC.

1. Floorplans
-------------

1.1 ``lce_bank``
~~~~~~~~~~~~~~~~

Each half keeps ``HistDepth`` + 1 = 3 copies, one ``fakeram7_64x256`` each
(33.25 x 46.8 um, all 521 signal pins on the left edge on M4). The copies of
half 0 stand in a west column, mirrored so that their pins face east, and
those of half 1 in an east column, unmirrored. Between the two pin edges runs
the logic column, which holds every other cell. Horizontal wires cannot cross
an SRAM, so all ports sit at the north and south ends of the logic column.
The floorplan script finds each SRAM's half from the ``slot_data`` bit that
its ``wd_in[0]`` is written from.

The core is as tall as the SRAM stack and a band above and below it, and as
wide as 54.3% utilisation then needs (53% on the frozen RTL's netlist; the
select-tree read's larger netlist takes 54.3% to stay within the goal of
30,800 um2); the accumulator
entries stand in an array of tiles in the logic column (runs R10). Through
run R6 the core was 41% with a 116 um logic column and 212.2 um tall, since
the entries, spread along the column, overflowed global routing at 53% (runs
R1 to R5).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - SRAM stack
     - 140.592 um
     - 3 x 46.8 um with 0.096 um between copies (``BANK_SRAM_GAP_UM``),
       centred in the core, at a multiple of 48 nm so that the M4 pins lie
       on the M4 tracks. Abutted copies left an M4 spacing marker at each
       ``rd_out[0]`` pin, 0.048 um above the lower copy's M4 obstruction
       where the rule asks 0.072 um (runs R6, R14a)
   * - Bands
     - 4.32 um
     - above and below the stack, the least that the floorplan allows
       (FLW-0303); ``BANK_BAND_UM`` sets it. At 10.8 um (run R10b) the
       column is 118.5 um wide and routes no better
   * - Cells, synthesis
     - 6,948.7 um2
     - 54,291 cells besides the SRAMs (RTL of ``a594dd6``, the select-tree
       read; 6,544.2 um2 and 47,468 cells at ``a73bfea``), of which 6,647
       flip-flops and 271 clock gates
   * - Macros
     - 9,336.6 um2
     - 6 x 33.25 x 46.8 um
   * - Core
     - 200.556 x 149.580 um
     - height from the stack and 2 x 4.32 um bands, up to 277 pairs of
       0.27 um rows; width from (6,948.7 + 9,336.6) um2 / 0.543 / 149.58 um on the
       0.054 um site grid (``BANK_UTILISATION``)
   * - Logic column
     - 134.1 um
     - between the pin edges, 200.556 - 2 x 33.25 um
   * - Die
     - 202.716 x 151.740 um, 30,760 um2
     - core and a margin of 1.08 um (4 rows), which keeps the pins clear
       of the rails and straps; the locked goal is 30,800 um2 (run R16)
   * - Entry array
     - 115.7 x 125.0 um, 16 x 16 tiles of 7.23 x 7.82 um
     - centred between the pin edges, 12 um clear of the core's ends for
       the ports' registers; the entries' 4,341 um2 of cells (after the
       synthesis buffers are removed) fill 30% of it; tiles in index
       order, which the select-tree read's first levels follow
       (``flow/scripts/entry_array.tcl``, ``ENTRY_ORDER``, runs R10, R13c)
   * - Halo
     - 1.08 um
     - no rows next to each SRAM, for pin access
   * - Hold strip
     - 4.32 um
     - a soft blockage along each pin edge, for about five hold buffers an
       SRAM input: 264 inputs x 5 x 0.073 um2 (BUFx2) over 46.8 um of
       edge fill 2.1 um of rows; the strip leaves half of it free

1.2 ``lce_xbar``
~~~~~~~~~~~~~~~~

The function is bit-sliced: bit b of each slot's word is an 8:1 select of
bit b of the eight port words, under a per-slot select that every bit
shares. The pins stand by bit slice (section 1.3): slice b's port bits come
down and up one column, its slot bits leave along one row, and its selects
stand where the two meet, so each word crosses the block once, upright or
across, whatever the outline. The height follows from the slot pins and a
choice, the width from the area (runs R9, R13a, R15a). The floorplan script
has defaulted to R15a's outline since ``274160b``; the figures are those of
its floorplan log (run X17).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Slot pins an edge
     - 1,120
     - 4 slots x (256 + 8 + 6 + 1 + 1 + 8)
   * - Least core height
     - 107.52 um
     - 1,120 pins on every other M4 track, 0.096 um (section 1.3)
   * - Least core width
     - 49.3 um
     - up to 1,128 pins on the north or south edge, about 22.9 slots a
       micron on M3 and M5 clear of the straps (R5's FLW-0203)
   * - Cells, synthesis
     - 3,644 um2
     - 27,188 cells, of which 4,542 flip-flops, 27 clock gates and 3,032
       buffers
   * - Core height
     - 137.700 um
     - chosen, in whole row pairs (``XBAR_CORE_HEIGHT``): at 50% global
       route overflowed at 118.8 and 108.0 um (runs R9b, R9c: 84% of
       M2-M5); R9c's 108.0 um scaled by 1.17 and its width by 1.19, to
       125.82 um at 36%, routed globally (R9d: no overflow at 65%), but its
       detailed route stood at 18,591 markers after four iterations (R13a);
       at 137.7 um and 30% the global route has no overflow at 61.2% of
       M2-M5 (R15a) and the detailed route falls to 961 markers in eight
       iterations (R15b)
   * - Core width
     - 88.236 um
     - 3,644 um2 / 0.30 / 137.700 um, on the site grid
       (``XBAR_UTILISATION``)
   * - Utilisation
     - 30.0%
     - against the statement of work's 50% (7,700 um2 of die), missed
   * - Die
     - 90.396 x 139.860 um, 12,643 um2
     - core and the 1.08 um margin
   * - Slot bands
     - 21 of 6.56 um
     - sqrt(271 x 137.700 / 88.236): each slice's tile square (section
       1.3)
   * - Edge straps
     - a VSS strap at x 86.880 um and a VDD strap at 87.072 um
     - the grid's last M5 pair ends 4.28 um short of the core's east edge
       (R15b's layout), more than half the 5.4 um pitch, so the pair is
       copied into the middle of that gap, straps, vias and pins, at the
       floorplan before the pins (``flow/scripts/edge_straps.tcl``; X17's
       FLW-0902); the west gap, 2.64 um, keeps the grid (FLW-0901). On
       R15b's route the static drop east of the last pair fell from 0.57%
       (VDD) and 0.62% (VSS) to 0.43% with it (X16i). The bank keeps its
       grid

1.3 Pins
~~~~~~~~

Pins are placed by script on every other track of their layer, spread evenly
over their edge and clear of the M5 straps, 0.3 um long.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Layers
     - Pins, west to east or south to north
   * - ``lce_bank``
     - north end of the logic column
     - M3, M5
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``sum_*``,
       ``eop_*``, then half 0's slot (``vld``, ``grp``, ``line``,
       ``lose_vld``, ``lose_grp``, ``data``), ``clk`` in the middle
   * - ``lce_bank``
     - south end of the logic column
     - M3, M5
     - ``rb_*``, ``scan_out``, then half 1's slot
   * - ``lce_xbar``
     - north
     - M3, M5
     - data bits 0 to 127, then the group bits, the row's line bits, each
       port's ``vld``, ``eop`` and the row's bank and half bits, ``clk``,
       ``rst_n``, ``scan_en``, ``test_mode``, ``eop_*``, then data bits 128
       to 255; at each bit the four ports ``north0`` to ``north3`` side by
       side; ``scan_in[k]`` at (2k + 1) / 16 of the edge
   * - ``lce_xbar``
     - south
     - M3, M5
     - as the north edge for ``south0`` to ``south3``, with ``coll_*``,
       ``ovf_vld`` and ``spacing_err`` mid-edge and ``scan_out[k]`` at
       (2k + 1) / 16
   * - ``lce_xbar``
     - west
     - M4
     - slots 1, 3, 2, 0 side by side at each of the 271 word positions of
       the port edges (the group bits with their first-loser bits, the slot
       valids at the selects' position); position i in band i mod 21, each
       band's positions ascending, bands from south to north, so that slice
       i's row meets its column at band i mod 21; the order is written from
       the final database by ``flow/scripts/pin_order.py`` (``make
       pin-orders``)
   * - ``lce_xbar``
     - east
     - M4
     - slots 7, 5, 4, 6, in the west edge's order

1.4 Supply and taps
~~~~~~~~~~~~~~~~~~~

M1 rails and M2 followpins carry the rows. M5 straps, 0.12 um wide in pairs
0.072 um apart at a pitch of 5.4 um, are the block's supply pins, which the
top joins from M6. They cross the SRAMs and take vias to the SRAMs' M4 supply
stripes. Taps stand every 25 um in each row, alternating between rows, which
leaves every cell within 12.5 um of a tap, against the kit's 30 um.

1.5 Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~

The statement of work's utilisation rule, 53% for ``lce_bank`` and 50% for
``lce_xbar``, applied to this pass's synthesis (the RTL frozen at
``a73bfea`` with the bank's select-tree read of ``a594dd6``), by the
arithmetic of the three floorplan scripts (``make outline``). The bank
takes the plan's logic column of 76 um, the crossbar keeps the core height
that its floorplan chose (section 1.2) and takes its width from the area, and
the top places the partitions as its floorplan does, between bands of
30.24 um, with channels of 10.8 um, the west region of 35.1 um for the
controller and table and an east margin of 8.1 um.

1. Inputs: the floorplan logs of R16 (bank) and R15a (crossbar) and the
   top's first floorplan stage of T25, on the partitions' abstracts of R16f
   and of X16's repair stage (Integration notes, section 1.3). The
   partitions' RTL last changed in ``a594dd6`` (bank) and ``19bd4fb``
   (crossbar), before their synthesis; the logs' areas equal those of the
   synthesis netlists by the LEF sizes, 6,948.7 um2 of cells and 9,336.6
   um2 of SRAMs, and 3,643.7 um2.
2. The same arithmetic at 54.3% on the SRAM stack with 4.32 um bands, at 30%
   with the 137.7 um core, and with the partitions in use gives back the
   dies in use, 202.716 x 151.740 um, 90.396 x 139.860 um and 989.388 x
   214.380 um, to the nm. The self-test (``make selftest-outline``) feeds
   the script 10 spoiled inputs, on each of which it must fail with its own
   message, among them a bank log without its FLW-0304 line, one with R6's
   die of 184.680 x 214.380 um, and a crossbar log whose die the arithmetic
   does not give back.

.. list-table::
   :header-rows: 1

   * - Level
     - Rule
     - Core
     - Die
     - Utilisation
     - Die in use
     - Die area
   * - ``lce_bank``
     - 53%, logic column 76 um
     - 142.506 x 216.000 um
     - 144.666 x 218.160 um
     - 52.9%
     - 202.716 x 151.740 um, 54.3% (R16)
     - +2.6%
   * - ``lce_xbar``
     - 50%, core 137.7 um tall
     - 52.974 x 137.700 um
     - 55.134 x 139.860 um
     - 50.0%
     - 90.396 x 139.860 um, 30% (R15a)
     - -39.0%
   * - ``lce_xbar``
     - 50%, smallest core whose west and east edges hold their pins
     - 67.500 x 108.000 um
     - 69.660 x 110.160 um
     - 50.0%
     - 90.396 x 139.860 um, 30% (R15a)
     - -39.3%
   * - ``lce_top``
     - partitions at 53% and 50%
     - 720.684 x 278.640 um
     - 722.844 x 280.800 um, 2.57:1
     - \-
     - 989.388 x 214.380 um, 4.62:1 (T25)
     - -4.3%

Findings:

1. The bank fits at 53% with the 76 um column. The area sets a core 216.0 um
   tall, 66.8 um more than the 149.232 um that the 140.592 um SRAM stack and
   its two 4.32 um bands need (FLW-0303), and the 73.846 um between the
   halos keeps 1,689 pin slots for 328 pins at the north end and 335 at the
   south. What binds is wire, not area: at 53% and 76 um the first RTL did
   not route (R1). The bank in use turns the area on its side (section 1.1)
   at 54.3%, which the select-tree read's larger netlist takes to stay
   within the goal of 30,800 um2, so the rule's outline is 2.6% larger; its
   column keeps 3,018 pin slots at each end on the 131.896 um between the
   halos.
2. The crossbar fits its pins at 50%: at 137.7 um its west and east edges
   keep 1,434 slots for 1,120 pins each and the north and south edges 1,215
   for up to 1,128; at the pin bound, 108.0 um, 1,124 and 1,548. What binds
   is wire: laid out by bit slice, global route overflowed at 50% at 118.8
   um and at the pin bound (R9b, R9c: 10,967 and 8,823, 84% of M2-M5). At
   36% it routed globally without overflow (R9d, 65%), but its detailed
   route stood at 18,591 markers after four iterations (R13a); at 30% the
   global route has no overflow at 61.2% (R15a) and the detailed route
   falls to 961 markers in eight iterations (R15b).
3. At the rule's outline the top's row is as tall as a bank, so the
   crossbar's height does not change it: 722.844 x 280.800 um, 2.57:1
   (737.100 x 280.800 um with the crossbar at its pin bound). With the bank
   in use (151.74 um) and the crossbar of R15a (139.86 um) the top is
   989.388 x 214.380 um (T25), 212,105 um2 against the locked 215,000 um2,
   but 4.62:1 against the plan's 3.5:1: the banks are wider than they are
   tall. ``u_bank3``'s logic column stands 879.0 um from the west edge
   (838.4 um in T23's strip, 641.3 um at the rule's outline), more than the
   650 um link of section 3, so the top's registers along the strip stay.
4. Against the floorplans in use, the rule's outline is 2.6% larger than
   the bank's die and saves 39.0% of the crossbar's (39.3% at its pin
   bound) and 4.3% of the top's. The crossbar keeps 30%, at which its
   global route has no overflow (R15a) and its detailed route falls to 961
   markers in eight iterations (R15b; 18,591 after four at 36%, R13a), and
   its rule stays missed, as the Implementation plan, section 5, records.

2. Wire delay
-------------

The top repeats its long wires. A chain of BUFx12f stages 100 um apart, each
wire with the platform's M5 resistance and capacitance (19.3 ohm/um,
0.172 fF/um), gives 49.3 ps a stage at SS in OpenSTA (``make -f
flow/partition.mk partition-wire-delay``): 0.493 ps/um. With the 5% late
derate and M4's 10% higher capacitance this is taken as 0.55 ps/um. The top's
allowance T for a wire of length L adds 20% for detours and repeater sites:
T = 1.2 x 0.55 ps/um x L.

The lengths follow from the top's row: ``u_bank0``, ``u_bank1``, ``u_xbar``,
``u_bank2``, ``u_bank3`` west to east with channels of 12 um, bands above and
below, and the controller at the west end.

.. list-table::
   :header-rows: 1

   * - Link
     - Length
     - T
   * - crossbar slots and broadcast to the farthest bank's logic column
     - 300 um
     - 198 ps
   * - top port registers to the crossbar; crossbar to the controller
     - 400 um
     - 264 ps
   * - bank summaries and readback to and from the controller; reset and
       scan controls from the west end
     - 650 um
     - 429 ps

3. Setup budgets
----------------

Every partition output leaves a flip-flop and every input enters one, so each
link is one register-to-register path through two partitions and the top.
Of the 1,111 ps period the setup uncertainty leaves 1,078 ps. The top takes T
and each partition half of the rest, so the port delay on both sides is
(1,078 + T) / 2, rounded to 5 ps, counted from the mean clock arrival at the
registers (``at_mean_arrival``).

.. list-table::
   :header-rows: 1

   * - Link
     - T
     - Port delay
     - Each partition's share
     - Ports
   * - 300 um
     - 198 ps
     - 640 ps
     - 438 ps
     - ``lce_bank``: ``slot_*``, ``eop_*`` in; ``lce_xbar``: ``slot_*`` out
   * - 400 um
     - 264 ps
     - 670 ps
     - 408 ps
     - ``lce_xbar``: ``north_*``, ``south_*``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in`` in; ``eop_*``, ``coll_*``, ``ovf_vld``,
       ``spacing_err``, ``scan_out`` out
   * - 650 um
     - 429 ps
     - 755 ps
     - 323 ps
     - ``lce_bank``: ``rb_*``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in`` in; ``sum_*``, ``rb_ack``, ``rb_busy``, ``rb_data``,
       ``scan_out`` out

The broadcast leaves the crossbar on the 400 um budget, for the controller,
and enters the banks on the 300 um one; the crossbar's 408 ps and 198 ps of
wire reach a bank by 606 ps, inside its 640 ps.

The strip grew to 939.7 um with the wider partitions, so the west end is up
to about 850 um from ``u_bank3``'s logic column, more than the 650 um link.
The top takes the two longest of these links in two cycles instead of
widening the budget: each bank's ``sum_*`` and each partition's ``rst_n`` pass
through a register of their own in the top, which placement puts along the
strip (Interface and function, section 4, stage T, and section 1). A
partition's port then sees only the wire between it and that register, and
the other half is a path of the top alone, register to register, with the
whole cycle. In run T9 the longest port half is ``u_bank3``'s summary to its
register, about 550 um, inside the 650 um allowance, so the partitions' port
delays stay as derived above. The readback fields start at registers beside
their bank. The readback answers (``rb_ack``, ``rb_busy``, ``rb_data``) still
cross the whole strip in one cycle, but into a register set of their own in
the controller with no logic before it, so the top's 755 ps of the link are
wire alone.

In scan shift (10 ns) the chain ends connect to the top's pins, whose budget
is 4,000 ps: ``scan_in`` and ``scan_out`` get 4,000 ps plus T, 4,430 ps at the
bank and 4,265 ps at the crossbar. The other ports keep their delays, which
follow from the wires and not from the period.

4. Hold, drivers and loads
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Input, earliest change
     - 20 ps
     - the fastest driving register, SDFHx1 at FF, changes 26.8 ps after
       its clock at the smallest table point (Liberty
       asap7sc7p5t_SEQ_LVT_FF_nldm_220123); 6.8 ps are left for skew
   * - Output, earliest change
     - -12 ps
     - with the 8 ps hold uncertainty, the output may not change before
       20 ps, the figure that every receiving input assumes
   * - SDFH hold
     - 1.5 ps at FF, 2.4 ps at SS
     - the worst of D, SI and SE; 20 ps leaves an input straight into a
       register clear of hold repair
   * - Input driver
     - BUFx4_ASAP7_75t_L
     - a top buffer, on the clock port too; the timing views are written
       without drivers, as a model would count the clock's driver into every
       arc
   * - Output load
     - 10 fF
     - 45 um of M5 (7.7 fF) to the top's first repeater and its input
       (BUFx12f, 2.3 fF)

5. Flow settings
----------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Threshold voltages
     - LVT, RVT at synthesis
     - offered SLVT, ABC made 35% of the bank's cells SLVT, over the cap of
       28%; repair swaps critical cells to SLVT
   * - ``ADDER_MAP_FILE``, ``SYNTH_ARGS``
     - empty, ``-noabc``
     - ABC maps the adders for the period
   * - ABC's buffers
     - removed before placement
     - sized for no placement; repair buffers the placed nets again
   * - ``scan_en`` in the flow
     - multicycle of 9 for setup
     - it changes only on the 10 ns shift clock; timed at 1,111 ps it took
       the bank to -47 ps and 98 ns of negative slack in 4,255 endpoints. The
       modes of sign-off hold it by case analysis and never see the exception.
       Proof: by Interface and function, R4a, a change of ``scan_en`` is
       launched at a rising edge of the 10 ns shift clock and next captured
       at the following one, 10 ns later, which is no less than nine
       functional periods (9 x 1.111 ns = 9.999 ns); the setup multicycle of
       9 therefore asks no more than the real interval. The hold multicycle
       of 8 moves the hold check back to the launching edge, where a change
       must not reach a flop at the same edge, as for any single-cycle path
   * - Fanout limit in repair
     - 8
     - without it ``scan_en`` and the reset became chains of up to 34
       buffers with 450 ps slews; at 20 loads, trees of BUFx2 took 100 ps a
       level; a slew limit of 100 ps instead met timing on the crossbar but
       buffered 4,400 nets (+35% area)
   * - Repair order
     - design, setup, hold, design, setup
     - timing repair removes buffers and leaves slews of up to 500 ps, and
       legalising cost the crossbar 17 ps
   * - Placement density
     - 0.55
     - spreads the logic over the free rows beside the SRAM pin edges

6. Results at placement
-----------------------

Figures from ``make -f flow/partition.mk LEVEL-report`` (``build/LEVEL/4_place.rpt``),
placed, before the clock tree, with ideal clocks, scan flip-flops, clock gates,
derates and uncertainty. Setup is at SS, hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lce_bank``
     - ``lce_xbar``
   * - Cells at synthesis
     - 44,027 and 6 SRAMs
     - 27,188
   * - Cells placed (taps apart)
     - 47,916 and 2,602 taps
     - 35,976 and 1,346 taps
   * - Flip-flops, clock gates
     - 6,669, 271
     - 4,542, 27
   * - Buffers placed (port buffers among them)
     - 14,015 (662)
     - 11,821 (4,487)
   * - Flavours, LVT / RVT / SLVT
     - 47.9 / 48.5 / 3.7%
     - 51.0 / 48.0 / 1.0%
   * - Die
     - 144.666 x 205.200 um
     - 62.532 x 123.120 um
   * - Utilisation, cells, taps and macros
     - 57%
     - 64%
   * - Scan chains
     - 8 of 833 or 834 flip-flops
     - 8 of 567 or 568 flip-flops
   * - Worst setup slack, SS
     - -2.3 ps
     - -0.8 ps
   * - Total negative setup slack, SS
     - -2.3 ps
     - -2.1 ps
   * - Worst hold slack, FF
     - +10.1 ps
     - +15.6 ps
   * - Run time, floorplan to report
     - 12 min 19 s
     - 4 min 56 s

The worst paths are in the register transfer logic:

.. list-table::
   :header-rows: 1

   * - Level
     - Start, end
     - Cells
     - Slack
     - Structure
   * - ``lce_bank``
     - ``gen_bi[0].bi_grp_q[2]`` to an SRAM's ``we_in``
     - 21
     - -2.3 ps
     - the copy index table of 256 groups is read at the BI stage and
       compared with each copy before the write enable; 8 of the cells are
       fanout buffers of the table's decode
   * - ``lce_bank``
     - ``c_eop_grp_q[1]`` to ``u_accum.eop_read_q[16]``
     - 20
     - 0.0 ps
     - decode and read of the 256 accumulator entries for the broadcast
   * - ``lce_xbar``
     - ``g_port[0].u_port.row_o[0]`` to ``g_slot[0].u_slot.slot_data_o[10]``
     - 19
     - -0.8 ps
     - slot decode, lowest-port grant, then a 5-level fanout of the grant to
       the 280 bits of the slot's multiplexer
