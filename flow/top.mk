SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 4
export TMPDIR = /tmp
export QT_QPA_PLATFORM = offscreen

export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export TOP_BUILD    = build/lce_top
export VIEWS        = build/views
export TOP_SDC      = flow/constraints/lce_top.sdc

include flow/lce_top/config.mk

OPENROAD = openroad -exit -no_init -threads $(THREADS)
OPENROAD_ROUTE = openroad -exit -no_init -threads $(ROUTE_THREADS)
SESSION  = flow/scripts/session_lce_top.tcl flow/scripts/checks.tcl flow/scripts/clear_lce_top.tcl

PARTITIONS = lce_bank lce_xbar
VIEW_FILES = $(foreach partition,$(PARTITIONS),$(VIEWS)/$(partition).lef \
               $(foreach corner,SS TT FF,$(VIEWS)/$(partition)_$(corner).lib))

.PHONY: lce_top-synth lce_top-views lce_top-floorplan lce_top-place lce_top-grt lce_top-cts lce_top-clock lce_top-route \
  lce_top-gds lce_top-eco lce_top-balance-probe lce_top-views-check

# SYNTHESIS
# The platform sets DONT_USE_CELLS, so only the command line can add DFFHQx4,
# which has no scan twin.
ORFS_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/lce_top/config.mk WORK_HOME=$(TOP_BUILD)/orfs \
  NUM_CORES=$(THREADS) CORNER=WC \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
ORFS_TOP_RESULTS = $(TOP_BUILD)/orfs/results/asap7/lce_top/base
ORFS_TOP_REPORTS = $(TOP_BUILD)/orfs/reports/asap7/lce_top/base

lce_top-synth: $(TOP_BUILD)/1_synth.v

$(TOP_BUILD)/1_synth.v: $(wildcard rtl/*.sv) flow/lce_top/config.mk $(TOP_SDC)
	mkdir -p $(TOP_BUILD)
	rm -f $(ORFS_TOP_RESULTS)/1_1_yosys_canonicalize.rtlil $(ORFS_TOP_RESULTS)/1_2_yosys.v
	$(ORFS_TOP) $(ORFS_TOP_RESULTS)/1_2_yosys.v
	cp $(ORFS_TOP_REPORTS)/synth_stat.txt $(TOP_BUILD)/1_synth_stat.txt
	cp $(ORFS_TOP_RESULTS)/1_2_yosys.v $@

# PARTITION VIEWS
# One session a corner; the abstract comes with the slow one. The views come from
# the partitions after their post-route ECO (6_eco_vt, its last stage, which writes
# 6_final.odb after fill); PARTITION_STAGE=6_final gives views of the route stage alone
# and PARTITION_STAGE=4_place early views from placement.
PARTITION_STAGE ?= 6_eco_vt
partition_odb = build/$(1)/$(if $(filter 6_eco_vt,$(PARTITION_STAGE)),6_final,$(PARTITION_STAGE)).odb
lce_top-views: $(VIEW_FILES)

abstract = mkdir -p $(VIEWS) && PARTITION=$(1) CORNER=$(2) \
  PARTITION_ODB=$(call partition_odb,$(1)) PARTITION_SDC=flow/constraints/$(1).sdc \
  $(OPENROAD) flow/scripts/abstract.tcl > $(VIEWS)/$(1)_$(2).log 2>&1

# The abstract is written with the slow view, and only when its content
# changes, so the floorplan waits for it without following the view's date.
$(VIEWS)/%.lef: | $(VIEWS)/%_SS.lib ;

$(VIEWS)/%_SS.lib: build/%/$(PARTITION_STAGE).odb flow/constraints/%.sdc flow/scripts/abstract.tcl
	$(call abstract,$*,SS)

$(VIEWS)/%_TT.lib: build/%/$(PARTITION_STAGE).odb flow/constraints/%.sdc flow/scripts/abstract.tcl
	$(call abstract,$*,TT)

$(VIEWS)/%_FF.lib: build/%/$(PARTITION_STAGE).odb flow/constraints/%.sdc flow/scripts/abstract.tcl
	$(call abstract,$*,FF)

# FLOORPLAN
lce_top-floorplan: $(TOP_BUILD)/2_floorplan.odb

# The floorplan needs the partitions' abstracts; their timing views come in
# again at the clock tree, which balances to them. The session reads every
# corner's view, so the floorplan waits for them to exist, not for their dates.
VIEW_LEFS = $(foreach partition,$(PARTITIONS),$(VIEWS)/$(partition).lef)

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_synth.v $(VIEW_LEFS) $(TOP_SDC) $(SESSION) \
    flow/scripts/floorplan_lce_top.tcl flow/lce_top/config.mk | $(VIEW_FILES)
	$(OPENROAD) flow/scripts/floorplan_lce_top.tcl 2>&1 | tee $(TOP_BUILD)/2_1_floorplan.log

$(TOP_BUILD)/2_2_pins.odb: $(TOP_BUILD)/2_1_floorplan.odb flow/scripts/pins_lce_top.tcl flow/scripts/checks.tcl
	$(OPENROAD) flow/scripts/pins_lce_top.tcl 2>&1 | tee $(TOP_BUILD)/2_2_pins.log

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_2_pins.odb flow/scripts/pdn_lce_top.tcl flow/scripts/checks.tcl
	$(OPENROAD) flow/scripts/pdn_lce_top.tcl 2>&1 | tee $(TOP_BUILD)/2_3_pdn.log

# The top's pin order from its final database (after the ECO stage), committed.
doc/pin_order_lce_top.txt: $(TOP_BUILD)/6_eco.odb flow/scripts/pin_order.py
	openroad -exit -no_init -python flow/scripts/pin_order.py $(TOP_BUILD)/6_final.odb $@ > $(TOP_BUILD)/pin_order.log 2>&1

# SCAN AND PLACEMENT
lce_top-place: $(TOP_BUILD)/4_place.odb

$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_SDC) $(SESSION) flow/scripts/scan_lce_top.tcl
	$(OPENROAD) flow/scripts/scan_lce_top.tcl 2>&1 | tee $(TOP_BUILD)/3_scan.log

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_scan.odb $(TOP_SDC) $(SESSION) flow/scripts/place_lce_top.tcl
	$(OPENROAD) flow/scripts/place_lce_top.tcl 2>&1 | tee $(TOP_BUILD)/4_place.log

# GLOBAL ROUTE
lce_top-grt: $(TOP_BUILD)/5_grt_crossings.txt

$(TOP_BUILD)/5_grt.odb: $(TOP_BUILD)/4_place.odb $(SESSION) flow/scripts/grt_lce_top.tcl
	$(OPENROAD) flow/scripts/grt_lce_top.tcl 2>&1 | tee $(TOP_BUILD)/5_grt.log

# The wires that cross the strip beside each partition, and the overflow map.
$(TOP_BUILD)/5_grt_crossings.txt $(TOP_BUILD)/5_grt_congestion.png &: $(TOP_BUILD)/5_grt.odb \
    flow/scripts/congestion_lce_top.py
	openroad -exit -no_init -python flow/scripts/congestion_lce_top.py $< \
	  $(TOP_BUILD)/5_grt_congestion.rpt $(TOP_BUILD)/5_grt_crossings.txt $(TOP_BUILD)/5_grt_congestion.png \
	  > $(TOP_BUILD)/5_grt_congestion.log 2>&1

# CLOCK TREE
HOLD_MARGIN ?= 10
# HOLD_REPAIR=0 skips hold repair, for trials of the tree only.
HOLD_REPAIR ?= 1

lce_top-cts: $(TOP_BUILD)/5_cts.odb

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/4_place.odb $(VIEW_FILES) $(TOP_SDC) $(SESSION) flow/scripts/cts_lce_top.tcl \
    flow/scripts/gate_clones.tcl flow/scripts/trunk_lce_top.tcl
	HOLD_MARGIN=$(HOLD_MARGIN) HOLD_REPAIR=$(HOLD_REPAIR) $(OPENROAD) flow/scripts/cts_lce_top.tcl 2>&1 | tee $(TOP_BUILD)/5_cts.log

# Latency of the top's registers by group and place, and the paths to the
# earliest and the latest, at one corner (SS; CORNER=FF for the other).
lce_top-clock: $(TOP_BUILD)/5_cts_clock_$(or $(CORNER),SS).txt

$(TOP_BUILD)/5_cts_clock_%.txt: $(TOP_BUILD)/5_cts.odb flow/scripts/clock_report_lce_top.tcl
	CLOCK_ODB=$< CORNER=$* $(OPENROAD) flow/scripts/clock_report_lce_top.tcl > $@ 2>&1

# ROUTING
# Setup margin of the route stage's repair at global route, in ps: the detailed
# route moved T26's worst setup by 51.6 ps from the repair's estimate (T26e). On
# T26's tree database with the crossings repeated again, 40 took the repair to
# +44.0 ps on the first global route with 21 flavour swaps, and the second global
# route to +14.5 ps against +7.3 ps with 0 (runs T28, T28m40).
ROUTE_SETUP_MARGIN ?= 40
lce_top-route: $(TOP_BUILD)/6_final.odb

$(TOP_BUILD)/6_route.odb $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v \
    $(TOP_BUILD)/6_route.spef &: \
    $(TOP_BUILD)/5_cts.odb $(SESSION) flow/scripts/route_lce_top.tcl flow/scripts/crossings_lce_top.tcl
	HOLD_MARGIN=$(HOLD_MARGIN) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) \
	  $(OPENROAD_ROUTE) flow/scripts/route_lce_top.tcl 2>&1 | tee $(TOP_BUILD)/6_route.log

# GDS
# The partitions' own GDS stands in for their abstracts.
lce_top-gds: $(TOP_BUILD)/6_final.gds

lce_top_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(VIEWS)/lce_bank.lef $(VIEWS)/lce_xbar.lef
lce_top_GDS = build/lce_bank/6_final.gds build/lce_xbar/6_final.gds

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(lce_top_GDS)
	$(call stream_gds,lce_top)

# POST-ROUTE ECO
# Repair on the routed top before fill (6_route.odb) with the route stage's own
# extraction of that route (6_route.spef), then every net routed again along its
# guide, fill, and 6_final.odb, .def, .v, .spef and .gds written over the route
# stage's. ECO_SPEF_SS and ECO_SPEF_FF may name sign-off's parasitics instead
# (build/signoff/lce_top/parasitics/CORNER.spef); a SPEF older than 6_route.odb
# stops the repair. The margins are the partitions' ECO_* (flow/partition.mk). The
# second stage is a whole detailed route of the top: 1 h 13 min at 8 threads and
# 19.1 GB at peak in T21b.
ECO_SPEF_SS ?= $(TOP_BUILD)/6_route.spef
ECO_SPEF_FF ?= $(TOP_BUILD)/6_route.spef
# The resizer's own default, in percent of the instances (62,200 in T21b's route).
ECO_HOLD_BUFFER_PERCENT ?= 20
# Hold margin of the top's repair, in ps at FF beyond the SDC's uncertainty. The ECO route
# that follows routes every net again, and took the repair's estimate of +5.0 ps at FF to
# -3.7 ps (T29e), +1.4 ps (T30e) and -1.1 ps (T33e): up to 8.7 ps, so the top repairs
# with 12 ps where the partitions take ECO_HOLD_MARGIN (flow/partition.mk).
lce_top_ECO_HOLD_MARGIN ?= 12
# The port registers' window about their mean clock arrival that the repair's clock
# balance aims for, in ps at SS on the route's extraction (port_balance_lce_top.tcl).
# Sign-off's limit is 55.6 ps at every corner; it read T33e's spread 4.5 ps wider than the
# flow's measure, and T34's route of the balanced nets added 6.3 ps to the estimate.
lce_top_ECO_PORT_TOLERANCE ?= 35
# Clock-pin slew at SS, in ps, above which a register's padding buffer moves towards it
# (sign-off's limit: 60 ps at TT).
lce_top_ECO_CLOCK_SLEW ?= 55
ECO_ENV = ECO_SPEF_SS=$(ECO_SPEF_SS) ECO_SPEF_FF=$(ECO_SPEF_FF) ECO_HOLD_MARGIN=$(lce_top_ECO_HOLD_MARGIN) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  ECO_HOLD_BUFFER_PERCENT=$(ECO_HOLD_BUFFER_PERCENT) ECO_PORT_TOLERANCE=$(lce_top_ECO_PORT_TOLERANCE) \
  ECO_CLOCK_SLEW=$(lce_top_ECO_CLOCK_SLEW)

# The second stage's wires (flow/scripts/eco_route_lce_top.tcl): 0 routes every net again,
# 1 keeps the wires that the repair left. Every net again moved T26's setup by 51.6 ps
# (T26e); with kept wires the first iteration left 10,612 markers against 7,447 (T26k,
# not run to its end), so the top routes every net.
lce_top_ECO_KEEP_WIRES ?= 0

lce_top-eco: $(TOP_BUILD)/6_eco.odb

$(TOP_BUILD)/6_eco_repair.odb: $(TOP_BUILD)/6_route.odb $(ECO_SPEF_SS) $(ECO_SPEF_FF) \
    $(VIEW_FILES) $(TOP_SDC) $(SESSION) flow/scripts/eco_repair_lce_top.tcl \
    flow/scripts/port_skew_lce_top.tcl flow/scripts/port_balance_lce_top.tcl
	$(ECO_ENV) $(OPENROAD) flow/scripts/eco_repair_lce_top.tcl 2>&1 | tee $(TOP_BUILD)/6_eco_repair.log

# 6_final.* belong to the route rule as well; the GDS is streamed here, as the
# partitions' ECO does.
$(TOP_BUILD)/6_eco.odb $(TOP_BUILD)/6_eco.spef &: $(TOP_BUILD)/6_eco_repair.odb $(TOP_SDC) $(SESSION) \
    flow/scripts/eco_route_lce_top.tcl $(lce_top_GDS)
	ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ECO_KEEP_WIRES=$(lce_top_ECO_KEEP_WIRES) \
	  $(OPENROAD_ROUTE) flow/scripts/eco_route_lce_top.tcl 2>&1 \
	  | tee $(TOP_BUILD)/6_eco_route.log
	cp $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/6_eco.spef
	$(call stream_gds,lce_top)

# BALANCE PROBE
# The ECO repair's first part alone: the port register balance and the clock-pin slew
# moves on the routed database and its extraction, reported, nothing written. It reads
# the views now in build/views, which may be earlier than the ECO's.
lce_top-balance-probe: $(TOP_BUILD)/6_route.odb
	$(ECO_ENV) ECO_BALANCE_ONLY=1 $(OPENROAD) flow/scripts/eco_repair_lce_top.tcl 2>&1 \
	  | tee $(TOP_BUILD)/6_balance_probe.log

# The routed top timed again on the views now in build/views (a report, no verdict), for
# a top routed or repaired on earlier views of a partition: make lce_top-views-check, with
# VIEWS_CHECK_SPEF=$(TOP_BUILD)/6_route.spef for the route stage's 6_final.odb.
VIEWS_CHECK_SPEF ?= $(TOP_BUILD)/6_final.spef
lce_top-views-check:
	VIEWS_CHECK_SPEF=$(VIEWS_CHECK_SPEF) $(OPENROAD) flow/scripts/views_check_lce_top.tcl > $(TOP_BUILD)/6_views_check.log 2>&1
	@grep -E 'FLW-07(33|42|43)' $(TOP_BUILD)/6_views_check.log
