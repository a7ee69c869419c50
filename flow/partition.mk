# SETTINGS
.DELETE_ON_ERROR:
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
# Detailed routing is most of the run; it runs at its own pinned count.
ROUTE_THREADS ?= 8
# Detailed-route iterations of the first full pass; the bank's route ended its markers only
# after 12 to 20 iterations (runs R6, R14a), and the crossbar's at 30% stood at 961 after
# 8, falling by about 30% an iteration (R15b), so each partition has its own count.
ROUTE_ITERATIONS ?= 8
lce_bank_ROUTE_ITERATIONS ?= 20
lce_xbar_ROUTE_ITERATIONS ?= 20
# Iterations of the post-route ECO's detailed route (flow/scripts/eco_route.tcl). The
# crossbar's kept-wire ECO route still fell by 10 to 40% an iteration when it stood at 260
# markers after 13 (X19), as its route stage did at its cap of 20 (X18: 101, then 75), so
# it runs to the stock flow's end iteration, 64; the router stops earlier at no markers.
lce_bank_ECO_ROUTE_ITERATIONS ?= 20
lce_xbar_ECO_ROUTE_ITERATIONS ?= 64
# Repair at global route, 1 or 0.
GRT_REPAIR ?= 1
SETUP_MARGIN ?= 0
HOLD_MARGIN ?= 10
# Setup margin of the repair at global route, per level. The crossbar's detailed route
# takes setup at SS from -13.3 ps after that repair to -106.0 ps on its own extraction
# (R15a, R15b: the 8:1 selects' routed detours in the densest third of the block), so its
# repair at global route keeps 90 ps: +53.3 ps after it on the same tree (X18, X17's
# -6.1 ps at no margin), no overflow. The bank moved by 20.8 ps (R16) and keeps none.
lce_bank_GRT_SETUP_MARGIN ?= 0
lce_xbar_GRT_SETUP_MARGIN ?= 90
# Post-route ECO (flow/scripts/eco_repair.tcl): hold margin at FF for the top's flat
# timing, 4 to 6 ps worse than a block alone ('signoff help closing', asap7 at size);
# setup margin for the touched nets' new wires; slew and capacitance margin in percent
# of Liberty's limits.
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 10
ECO_SLEW_MARGIN ?= 10

PARTITIONS := lce_bank lce_xbar
# Placement density a little above each level's standard-cell share of its free area
# (crossbar 50% with the placer's padding, 62% after the fanout trees, run R9d), so that
# the cells spread over the whole logic area. The bank's cells take about 38% of its logic
# column at placement at 53% utilisation; at 0.50 they left the column's north-east corner
# empty and crowded the SRAM pin edges (run R10a).
lce_bank_DENSITY := 0.45
lce_xbar_DENSITY := 0.60

# Clock gate balance at the tree and in the ECO (flow/scripts/clock_balance.tcl), 1 or 0.
# The bank's 256 entry gates drive their flops within a tile of the entry array (runs R10),
# so a balance buffer stays in the tile.
lce_bank_CLOCK_BALANCE ?= 1
lce_xbar_CLOCK_BALANCE ?= 1

# Scan chain order at placement (flow/scripts/place.tcl), strip or gate. The crossbar's port
# and slot words interleave bit by bit, and chains by strip joined registers of two clock
# gates at 2,987 of 2,992 hold-buffered scan links (run R12, R9d's tree).
lce_bank_SCAN_ORDER ?= strip
lce_xbar_SCAN_ORDER ?= gate

# A strap pair copied into a core edge's gap where the last M5 pair stands more than half
# the pitch from it (flow/scripts/edge_straps.tcl), at the floorplan and again, where the
# layout predates it, in the post-route ECO. The crossbar's east cells beyond the last
# pair dropped 0.57% and 0.62% against 0.5% (run X16i); the bank passes its drop (S8) and
# keeps its grid.
lce_bank_EDGE_STRAPS ?= 0
lce_xbar_EDGE_STRAPS ?= 1

# Post-route ECO's detailed route (flow/scripts/eco_route.tcl): 1 keeps the wires of the
# nets that the repair left, 0 routes every net again from its guide. Kept wires stopped
# the router on both levels: 3,678,524 markers after the first iteration and connectivity
# breaks on the bank (run R16e), as on the crossbar (R7); so every net is routed again.
# Those databases had lost the router's patches to the repair stage's own extraction
# (X16k), which it no longer runs; kept wires after it start at 39,085 markers on the
# crossbar against 45,955 for every net (X16r), their later iterations not yet run.
# The crossbar's route of every net in the ECO converged more slowly than the route it
# replaced (X16: 1,374 markers after 12 iterations, 3 h 29 min), so the crossbar keeps its
# wires: the ECO's route carries on from the route stage's own wires and markers, and
# routes the repair's nets among them (X19). Kept wires still converged slowly there:
# X19's route stood at 168 markers after 22 iterations on X18's layout, and X22e's, with
# 27 nets' wires removed on X22's clean route, at 3,377 after its first iteration; X22's
# own route of every net, on the placement pass, the split gates and the route region,
# reached 0 in 12. So the crossbar, too, routes every net again in its ECO (X22f).
lce_bank_ECO_KEEP_WIRES ?= 0
lce_xbar_ECO_KEEP_WIRES ?= 0
# Setup margin of the ECO's repair, per level: on the bank, routing every net again moved
# setup at SS by 40.3 ps, from the repair's +10.4 ps to -29.9 ps (run R16); on the
# crossbar it moved setup by 7.0 ps, from the repair's +27.9 ps to +20.9 ps (X22f), and the
# crossbar keeps 20 ps.
lce_bank_ECO_SETUP_MARGIN ?= 40
lce_xbar_ECO_SETUP_MARGIN ?= 20
# The ECO's third stage (flow/scripts/eco_vt.tcl) swaps cells on paths under this setup
# margin at SS to a faster flavour, while their outputs keep the hold guard, and keeps
# SLVT under the share (the statement of work allows 28%).
ECO_VT_SETUP_MARGIN ?= 10
ECO_VT_HOLD_GUARD ?= 15
ECO_VT_SLVT_SHARE ?= 0.20
# Hold at FF the other way: cells on failing paths take the slower flavour to this margin
# while their outputs keep the setup guard at SS (flat timing reads hold inside a block 4
# to 6 ps worse than the block alone, 'signoff help closing').
ECO_VT_HOLD_MARGIN ?= 5
ECO_VT_SETUP_GUARD ?= 30

# Route after the repair at global route (flow/scripts/grt.tcl): incremental, 1, or whole, 0.
# On the crossbar the incremental route left 88 overflow against the whole route's 27, setup
# -27.6 against -16.8 ps, hold -10.4 against -19.4 ps (runs R12b, R12a); on the bank it
# stopped (run R6).
lce_bank_GRT_INCREMENTAL ?= 0
lce_xbar_GRT_INCREMENTAL ?= 0

# Clock gates of more than this many sinks are split at placement into clones, each on a
# compact group of its flops (flow/scripts/gate_split.tcl); 0 is off. The crossbar's 16 word
# gates clock 270 to 273 flops each over 82 x 127 um, and all 16 trees were rooted in one
# 10 x 10 um square at x 40-50, y 66-76 um, and 17 of X18's 75 route markers lay on their
# root nets (XH). Recursive bisection halves a group, so 270 to 273 sinks end in groups of
# 16 to 18 for any limit from 18 to 32 and of 33 to 35 for any from 35 to 67 (X20's
# placement). The tree stage builds a tree only for a gated net of 24 sinks or more
# (cts.tcl), so groups of 16 to 18 would hang on their gate alone, over half-perimeters of
# 32 to 67 um: one driver over 44 um left 82 ps of clock slew at SS on the bank even as a
# BUFx16f (R10a), against sign-off's 60 ps at TT. At 64 each word gate becomes 8 gates of
# 33 to 35 sinks (59 to 81 um), each with its own tree, and the queue's 64-entry gate (14 um
# of mean sink wire, X20's tree) stays whole. The bank is not split.
lce_bank_GATE_SPLIT_SINKS ?= 0
lce_xbar_GATE_SPLIT_SINKS ?= 64

# Free sites kept on each side of the AND-OR muxes whose inputs are all short M1 stubs on
# adjacent columns (AO221, AO222x2, AO32x1; flow/scripts/access_pad.tcl), in every
# legalisation from the placement stage's repair on; 0 is off. On the crossbar 40 of X18's 75
# route markers lay on or beside such cells, 140 of the 210 in its hotspot with a neighbour
# nearer than two sites; two sites leave none (placement of X18's scan database, run XH),
# at no change in the tile's cell area, pins or global-route use. The bank left no marker.
lce_bank_ACCESS_PAD ?= 0
lce_xbar_ACCESS_PAD ?= 2

# Global route regions (flow/scripts/grt_regions.tcl): "x0 y0 x1 y1 layers adjustment"
# entries in um, separated by ';', where the global route keeps that share of the layers
# from its own use, in the route stage and the ECO's repair. X18's and X20's detailed
# routes converged slowest in x 40 to 50, y 30 to 50 um of the crossbar: 61 of X18's 75
# markers after 20 iterations, its routed M2, M3 and M4 at 39, 71 and 80% of their tracks
# against the block's 28, 60 and 60%, with no overflow at the global route's tenth (XH). Kept
# at 0.35 of M2-M3 there, the global route sees those layers full at about the block's
# routed use and carries through wires round the spot: on X20's tree the window's M2 and M3
# guides fell from 1.42 and 1.19 to 1.14 and 0.90 times the block's mean, M4's rose from
# 1.16 to 1.44 (X21). M4 is kept out: clock nets route on M4-M5 only, and with M2-M4 kept
# the second global route detoured a leaf of the main tree through the spot, 28.6 fF
# against 17.8 fF, so that port 6's word gate came 81 ps late and hold stood at -35.5 ps
# after the repair (X21b).
lce_bank_GRT_REGIONS ?=
lce_xbar_GRT_REGIONS ?= 40 30 50 50 M2-M3 0.35

# Timing- and routability-driven placement after the fanout trees (flow/scripts/place.tcl):
# incremental, rudy or grt. The incremental call finds every cell placed and the placer skips
# it (GPL-0156), on both levels in every run read (R16, X15 to X21, XG), so the only placement
# was the first one, before the trees' 7,197 buffers. The crossbar runs the placer's
# iterations again from the placed cells, on the global router's estimate at the route
# stage's capacities with GRT_REGIONS. From XG's scan database, in x 40-50, y 30-50 um: cell
# area 0.44 to 0.38 of the tile (block 0.38), signal pins 16.2 to 12.8 per um2 (block 10.4),
# cells of four or more inputs 41.8 to 26.5 per 5 um tile (block 15.4); the densest 10 x 20
# um window anywhere 16.7 to 13.7 pins per um2; placed wire 481 to 419 mm, global route 657
# to 551 mm at 62.0 to 51.6% use, no overflow; setup after the repair at global route -38.9
# to +65.2 ps, hold +7.5 to +6.5 ps (XG, XP5). On RUDY the window kept 0.40, 13.3 and 28.1
# (XP4). The bank keeps the skipped call.
lce_bank_PLACE_ROUTABILITY ?= incremental
lce_xbar_PLACE_ROUTABILITY ?= grt

lce_bank_MACROS := fakeram7_64x256
lce_xbar_MACROS :=
lce_bank_MACRO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
lce_xbar_MACRO_LEFS :=

# The sources of each level, as its config.mk lists them
lce_bank_RTL = rtl/lce_pkg.sv $(wildcard rtl/lce_bank*.sv) rtl/lce_sram_64x256.sv rtl/lce_clock_gate.sv
lce_xbar_RTL = rtl/lce_pkg.sv $(wildcard rtl/lce_xbar*.sv) rtl/lce_eop_queue.sv rtl/lce_clock_gate.sv

# The platform sets DONT_USE_CELLS itself, so only the command line can add DFFHQx4,
# which has no scan twin.
PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

PARTITION_SCRIPTS := flow/scripts/session.tcl flow/scripts/checks.tcl flow/scripts/pins.tcl

# ORFS tracks files, not settings, so its results are cleared before each synthesis.

# One OpenROAD stage: $(1) level, $(2) script, $(3) output name. The report stage draws
# its picture through Qt's offscreen platform, as the machine has no display.
partition_stage = mkdir -p build/$(1) && \
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) MACROS="$($(1)_MACROS)" THREADS=$(or $(4),$(THREADS)) \
	PLACE_DENSITY=$($(1)_DENSITY) ROUTE_ITERATIONS=$($(1)_ROUTE_ITERATIONS) ECO_ROUTE_ITERATIONS=$($(1)_ECO_ROUTE_ITERATIONS) GRT_REPAIR=$(GRT_REPAIR) SETUP_MARGIN=$(SETUP_MARGIN) GRT_SETUP_MARGIN=$(or $($(1)_GRT_SETUP_MARGIN),$(SETUP_MARGIN)) HOLD_MARGIN=$(HOLD_MARGIN) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$($(1)_ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) CLOCK_BALANCE=$($(1)_CLOCK_BALANCE) ECO_KEEP_WIRES=$($(1)_ECO_KEEP_WIRES) ECO_VT_SETUP_MARGIN=$(ECO_VT_SETUP_MARGIN) ECO_VT_HOLD_GUARD=$(ECO_VT_HOLD_GUARD) ECO_VT_SLVT_SHARE=$(ECO_VT_SLVT_SHARE) ECO_VT_HOLD_MARGIN=$(ECO_VT_HOLD_MARGIN) ECO_VT_SETUP_GUARD=$(ECO_VT_SETUP_GUARD) SCAN_ORDER=$($(1)_SCAN_ORDER) EDGE_STRAPS=$($(1)_EDGE_STRAPS) GRT_INCREMENTAL=$($(1)_GRT_INCREMENTAL) ACCESS_PAD=$($(1)_ACCESS_PAD) GRT_REGIONS="$($(1)_GRT_REGIONS)" \
	GATE_SPLIT_SINKS=$(or $($(1)_GATE_SPLIT_SINKS),0) PLACE_ROUTABILITY=$(or $($(1)_PLACE_ROUTABILITY),incremental) \
	openroad -no_init -exit -threads $(or $(4),$(THREADS)) -log build/$(1)/$(3).log $(2)

define partition_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-place $(1)-report $(1)-cts $(1)-grt $(1)-route $(1)-gds $(1)-eco \
	$(1)-clean

$(1)-synth: build/$(1)/1_synth.v
build/$(1)/1_synth.v: flow/$(1)/config.mk $$($(1)_RTL)
	mkdir -p build/$(1)
	rm -f build/$(1)/orfs/results/asap7/$(1)/base/1_*
	TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
		NUM_CORES=$(THREADS) DONT_USE_CELLS="$(PARTITION_DONT_USE)" synth
	cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/1_synth_stat.txt

$(1)-floorplan: build/$(1)/2_floorplan.odb
build/$(1)/2_floorplan.odb: build/$(1)/1_synth.v flow/scripts/floorplan_$(1).tcl flow/scripts/supply.tcl flow/scripts/edge_straps.tcl \
		flow/constraints/$(1).sdc $(PARTITION_SCRIPTS)
	$$(call partition_stage,$(1),flow/scripts/floorplan_$(1).tcl,2_floorplan)

$(1)-scan: build/$(1)/3_scan.odb
build/$(1)/3_scan.odb: build/$(1)/2_floorplan.odb flow/scripts/scan.tcl $(PARTITION_SCRIPTS)
	$$(call partition_stage,$(1),flow/scripts/scan.tcl,3_scan)

$(1)-place: build/$(1)/4_place.odb
build/$(1)/4_place.odb: build/$(1)/3_scan.odb flow/scripts/place.tcl flow/scripts/entry_array.tcl flow/scripts/access_pad.tcl \
		flow/scripts/gate_split.tcl flow/scripts/grt_regions.tcl $(PARTITION_SCRIPTS)
	$$(call partition_stage,$(1),flow/scripts/place.tcl,4_place)

$(1)-report: build/$(1)/4_place.png
build/$(1)/4_place.png: build/$(1)/4_place.odb flow/scripts/report.tcl $(PARTITION_SCRIPTS)
	$$(call partition_stage,$(1),flow/scripts/report.tcl,4_report)

$(1)-cts: build/$(1)/5_cts.odb
build/$(1)/5_cts.odb: build/$(1)/4_place.odb flow/scripts/cts.tcl flow/scripts/clock_balance.tcl \
		flow/scripts/gate_clones.tcl flow/scripts/access_pad.tcl $(PARTITION_SCRIPTS)
	$$(call partition_stage,$(1),flow/scripts/cts.tcl,5_cts)

# Clocks after the tree at one corner, on placement wires (flow/scripts/clock_report.tcl):
# make build/lce_bank/5_cts_clock_TT.txt, or _SS.
build/$(1)/5_cts_clock_%.txt: build/$(1)/5_cts.odb flow/scripts/clock_report.tcl
	LEVEL=$(1) MACROS="$($(1)_MACROS)" CORNER=$$* CLOCK_ODB=$$< \
	  openroad -no_init -exit -threads $(THREADS) flow/scripts/clock_report.tcl > $$@.log 2>&1
	grep -E '^(lce_|clock slew|port registers|gated branches)' $$@.log > $$@

$(1)-grt: build/$(1)/6_grt.odb
build/$(1)/6_grt.odb: build/$(1)/5_cts.odb flow/scripts/grt.tcl flow/scripts/access_pad.tcl flow/scripts/grt_regions.tcl $(PARTITION_SCRIPTS)
	$$(call partition_stage,$(1),flow/scripts/grt.tcl,6_grt)

# The global router's congestion map (flow/scripts/grt_picture.tcl routes again, about a minute).
build/$(1)/6_grt.png: build/$(1)/6_grt.odb flow/scripts/grt_picture.tcl $(PARTITION_SCRIPTS)
	$$(call partition_stage,$(1),flow/scripts/grt_picture.tcl,6_grt_picture)

$(1)-route: build/$(1)/6_final.odb
build/$(1)/6_route.odb build/$(1)/6_route.spef build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v &: build/$(1)/6_grt.odb flow/scripts/route.tcl \
		flow/scripts/parasitics.tcl $(PARTITION_SCRIPTS)
	$$(call partition_stage,$(1),flow/scripts/route.tcl,6_route,$(ROUTE_THREADS))

$(1)-gds: build/$(1)/6_final.gds
build/$(1)/6_final.gds: build/$(1)/6_final.def
	$$(call stream_gds,$(1))

# POST-ROUTE ECO
# Repair on the routed database (6_route.odb, before fill), then the touched nets routed
# again, fill, and 6_final.odb, .def, .v and .gds written over the route stage's. The
# second stage's detailed route holds the whole routed block: on the crossbar about
# 16 GB whatever the thread count (run R6).
$(1)-eco: build/$(1)/6_eco_vt.odb
build/$(1)/6_eco_repair.odb: build/$(1)/6_route.odb build/$(1)/6_route.spef flow/scripts/eco_repair.tcl flow/scripts/parasitics.tcl \
		flow/scripts/clock_balance.tcl flow/scripts/edge_straps.tcl flow/scripts/access_pad.tcl flow/scripts/grt_regions.tcl $(PARTITION_SCRIPTS)
	$$(call partition_stage,$(1),flow/scripts/eco_repair.tcl,6_eco_repair)
build/$(1)/6_eco.odb: build/$(1)/6_eco_repair.odb flow/scripts/eco_route.tcl flow/scripts/parasitics.tcl \
		$(PARTITION_SCRIPTS)
	$$(call partition_stage,$(1),flow/scripts/eco_route.tcl,6_eco_route,$(ROUTE_THREADS))
# Third stage: flavour swaps on the routed database, no wire changes; 6_final.odb, .def, .v
# and .gds written again.
build/$(1)/6_eco_vt.odb: build/$(1)/6_eco.odb flow/scripts/eco_vt.tcl $(PARTITION_SCRIPTS)
	$$(call partition_stage,$(1),flow/scripts/eco_vt.tcl,6_eco_vt)
	$$(call stream_gds,$(1))

$(1)-clean:
	rm -rf build/$(1)
endef

# GDS
# KLayout reads the DEF with the LEFs named in a run-time copy of the platform's
# technology file, paths relative to the DEF. The fakerams have no layout.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
stream_gds = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output build/$(1)/klayout.lyt --reference-dir build/$(1) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
	  $($(1)_MACRO_LEFS) && \
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(1) \
	  -rd in_def=build/$(1)/6_final.def -rd in_files="$(CELL_GDS) $($(1)_GDS)" -rd seal_file="" \
	  -rd out_file=build/$(1)/6_final.gds -rd tech_file=build/$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/6_gds.log 2>&1


$(foreach level,$(PARTITIONS),$(eval $(call partition_rules,$(level))))

# PIN ORDER
# Each partition's pins are the top's interface to it (Partition budgets, sections 1.1 and
# 1.3); the order file is written from the final database, after the post-route ECO (which
# may add supply pins: edge straps), and committed. make pin-orders writes all three.
doc/pin_order_lce_bank.txt doc/pin_order_lce_xbar.txt: doc/pin_order_%.txt: build/%/6_eco_vt.odb \
		flow/scripts/pin_order.py
	openroad -exit -no_init -python flow/scripts/pin_order.py build/$*/6_final.odb $@ > build/$*/pin_order.log 2>&1

# WIRE DELAY FOR THE BUDGETS
.PHONY: partition-wire-delay
partition-wire-delay: build/wire_delay.rpt
build/wire_delay.rpt: flow/scripts/wire_delay.tcl
	openroad -no_init -exit flow/scripts/wire_delay.tcl
