SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec

THREADS ?= 4
export TMPDIR = /tmp

include flow/partition.mk
include flow/top.mk
include flow/flat.mk
include flow/views.mk

LEVELS := lce_bank lce_xbar lce_top

.PHONY: help lock bench coverage mutants latency early early-lce_bank early-lce_xbar early-lce_top \
	check-floorplan check-floorplan-all selftest selftest-top outline selftest-outline chain-flush chain-flush-lce_bank chain-flush-lce_xbar \
	chain-flush-lce_top selftest-chain-flush selftest-chain-flush-top reset-x selftest-reset-x equiv-read selftest-equiv-read \
	ci place signoff pin-orders \
	signoff-lce_bank signoff-lce_xbar signoff-lce_top signoff-chains clean

help:
	@echo "make ci          what CI runs: lock, bench, mutants, four-state reset, read equivalence, bank placement, early sign-off, floorplan checks"
	@echo "make bench       signoff bench runs on the RTL"
	@echo "make reset-x     four-state reset simulation of the top's RTL (Icarus Verilog)"
	@echo "make equiv-read  the bank's accumulators proven equal to the frozen RTL's (Yosys)"
	@echo "make latency     compare latency of every port-bank pair (runs/latency_pairs.txt)"
	@echo "make outline     partition and top outline at the utilisation rule (runs/outline_freeze.txt)"
	@echo "make chain-flush scan chain flush of the partitions' routed netlists (-j2: both at once)"
	@echo "make chain-flush-lce_top  the top's 48 chains through the partitions' netlists (30 min)"
	@echo "make place       every level through placement"
	@echo "make pin-orders  pin order of every edge of every level, from the final databases (doc/pin_order_*.txt)"
	@echo "make signoff     every level and every check (hours)"

# FUNCTION
lock:
	signoff lock

bench:
	signoff run signoff/lce_top.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench

coverage:
	signoff run signoff/lce_top.toml --only coverage -j $(THREADS) --out build/signoff/coverage

mutants:
	signoff run signoff/lce_top.toml --only mutants -j $(THREADS) --out build/signoff/mutants

# Four-state reset: after the shortest reset no control output of the top is X or Z (8 s on
# Icarus Verilog 13, 22 s on 12). The self-test spoils a copy of the RTL in build/.
reset-x:
	scripts/reset_x.sh

selftest-reset-x:
	scripts/selftest_reset_x.sh

# The bank's broadcast read, rewritten as a select tree after the freeze (run R13), proven equal
# to the frozen RTL's one-hot read (70 s). The self-test spoils two copies in build/.
equiv-read:
	scripts/equiv_read.sh

selftest-equiv-read:
	scripts/selftest_equiv_read.sh

LATENCY_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lce_top.json"))["files"]))')

latency: runs/latency_pairs.txt
runs/latency_pairs.txt: $(LATENCY_SOURCES) tb/lce_latency_tb.sv scripts/latency_report.sh
	scripts/latency_report.sh $@

# PLACEMENT
place: lce_bank-place lce_xbar-place lce_top-place

# EARLY SIGN-OFF
# The bank is judged on its placed database, the crossbar and the top on their netlists.
early: early-lce_bank early-lce_xbar early-lce_top

early-lce_bank: build/lce_bank/4_place.odb
	signoff run signoff/lce_bank.toml --early $< --out build/signoff/early_lce_bank

early-lce_xbar: build/lce_xbar/1_synth.v
	signoff run signoff/lce_xbar.toml --early $< --out build/signoff/early_lce_xbar

early-lce_top: build/lce_top/1_synth.v
	signoff run signoff/lce_top.toml --early $< --out build/signoff/early_lce_top

# OWN CHECKS
check-floorplan: build/lce_bank/4_place.odb
	openroad -python -exit scripts/check_floorplan.py lce_bank build/lce_bank/4_place.odb

check-floorplan-all: build/lce_bank/4_place.odb build/lce_xbar/4_place.odb build/lce_top/4_place.odb
	for level in lce_bank lce_xbar lce_top; do \
	  openroad -python -exit scripts/check_floorplan.py $$level build/$$level/4_place.odb; \
	done

selftest: build/lce_xbar/2_floorplan.odb
	scripts/selftest.sh

selftest-top: build/lce_top/4_place.odb
	scripts/selftest_top.sh

# Outline at RTL freeze: partitions at the utilisation rule (53%, 50%) and the top around them,
# from the partitions' floorplan logs and synthesis netlists and the top's floorplan log. They
# are read as they stand, not made: as prerequisites, a missing one would start synthesis. The
# script fails on a missing input.
OUTLINE_LEFS = $(FLOW_HOME)/platforms/asap7/lef
OUTLINE_ARGS = --bank-log build/lce_bank/2_floorplan.log --xbar-log build/lce_xbar/2_floorplan.log \
	--top-log build/lce_top/2_1_floorplan.log --top-config flow/lce_top/config.mk \
	--bank-netlist build/lce_bank/1_synth.v --xbar-netlist build/lce_xbar/1_synth.v \
	--sram-lef $(OUTLINE_LEFS)/fakeram7_64x256.lef \
	$(foreach vt,L R SL,--cell-lef $(OUTLINE_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

outline:
	python3 scripts/outline.py $(OUTLINE_ARGS) runs/outline_freeze.txt

selftest-outline:
	scripts/selftest_outline.sh $(OUTLINE_ARGS)

# Scan shift of each partition's routed netlist on the cell models. Not in ci: the bank takes
# 253 s beside the crossbar's 90 s (runs CF1, CF2), the self-test 99 s (CF3). The netlists are read
# as they stand, not made: as prerequisites, a missing one would start the route. The script
# fails on a missing netlist.
chain-flush: chain-flush-lce_bank chain-flush-lce_xbar

chain-flush-lce_bank chain-flush-lce_xbar: chain-flush-%:
	scripts/chain_flush.sh $* build/$*/6_final.v

selftest-chain-flush:
	scripts/selftest_chain_flush.sh build/lce_xbar/6_final.v

# The top's routed netlist with the partitions' routed netlists; CHAIN_TOP=PATH for another
# layout of the top with the same ports.
CHAIN_TOP ?= build/lce_top/6_final.v
CHAIN_PARTS ?= build/lce_bank/6_final.v build/lce_xbar/6_final.v

chain-flush-lce_top:
	scripts/chain_flush.sh lce_top $(CHAIN_TOP) $(CHAIN_PARTS)

selftest-chain-flush-top:
	scripts/selftest_chain_flush_top.sh $(CHAIN_TOP) $(CHAIN_PARTS)

ci: lock bench coverage mutants reset-x selftest-reset-x equiv-read selftest-equiv-read lce_bank-place early \
		check-floorplan selftest
	@echo "ci: 12 passed, 0 failed"

# FULL SIGN-OFF
# Every level from RTL to GDS and every check, partitions first; the top reads
# their runs. Hours at THREADS=8.
SIGNOFF_JOBS ?= $(THREADS)
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run (CI cannot record).
SIGNOFF_FLAGS ?=

signoff: reset-x equiv-read signoff-lce_bank signoff-lce_xbar signoff-lce_top signoff-chains flat-sta views pin-orders

# The pin order of every edge of every level, from the final databases (committed).
pin-orders: doc/pin_order_lce_bank.txt doc/pin_order_lce_xbar.txt doc/pin_order_lce_top.txt

# Each level is judged after its post-route ECO, whose second stage writes 6_final.odb,
# .def, .v and .gds again. A run that ends PASS or OPEN leaves its stamp beside its folder;
# the top's run reads the partitions' (its levels check), flat timing and the hand-off
# views read all three, so they wait for the stamps. A run that fails leaves none, and the
# next make runs it again. Sign-off reads the RTL, the benches and its own files too.
SIGNOFF_INPUTS = $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv designs/*.json) signoff/pending
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(1) && \
	touch build/signoff/$(1).stamp

signoff-lce_bank signoff-lce_xbar signoff-lce_top: signoff-%: build/signoff/%.stamp

build/signoff/lce_bank.stamp: build/lce_bank/6_eco_vt.odb build/lce_bank/1_synth.v signoff/lce_bank.toml \
		signoff/lce_bank.limits.toml $(SIGNOFF_INPUTS)
	rm -f $@
	$(call signoff_run,lce_bank)

build/signoff/lce_xbar.stamp: build/lce_xbar/6_eco_vt.odb build/lce_xbar/1_synth.v signoff/lce_xbar.toml \
		signoff/lce_xbar.limits.toml $(SIGNOFF_INPUTS)
	rm -f $@
	$(call signoff_run,lce_xbar)

build/signoff/lce_top.stamp: build/lce_top/6_eco.odb build/lce_top/1_synth.v signoff/lce_top.toml \
		signoff/lce_top.limits.toml $(SIGNOFF_INPUTS) build/signoff/lce_bank.stamp build/signoff/lce_xbar.stamp
	rm -f $@
	$(call signoff_run,lce_top)

# Scan shift through every chain on the final layouts: each partition's chains, the top's
# 48 through the partitions' netlists, and the self-tests of both scripts (Makefile targets
# chain-flush, chain-flush-lce_top and their self-tests, about an hour in all). The netlists
# are the ECO stages' 6_final.v.
signoff-chains: build/lce_bank/6_eco_vt.odb build/lce_xbar/6_eco_vt.odb build/lce_top/6_eco.odb
	$(MAKE) --no-print-directory chain-flush-lce_bank chain-flush-lce_xbar selftest-chain-flush \
		chain-flush-lce_top selftest-chain-flush-top

clean:
	rm -rf build/*
