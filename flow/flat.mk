# FLAT TIMING
# The top with its partitions' netlists and SPEFs, as the sign-off runs leave
# them, its port budgets counted from the top run's reference registers (its
# timing/MODE/CORNER/effective.sdc); one session a mode and corner, each adding
# a line to summary.txt. All four run even when one fails, so that one bad mode
# hides no other.
TOP_OUT  ?= build/signoff/lce_top
BANK_OUT ?= build/signoff/lce_bank
XBAR_OUT ?= build/signoff/lce_xbar
FLAT_DIR ?= build/flat
THREADS  ?= 4
export TOP_OUT BANK_OUT XBAR_OUT FLAT_DIR

.PHONY: flat-sta selftest-flat

# Flat timing reads the netlists and SPEFs that the sign-off runs leave, so it waits for
# the runs that make itself builds (their stamps, Makefile); a folder given in TOP_OUT,
# BANK_OUT or XBAR_OUT is read as it stands. Each run fails when setup or hold WNS is
# below 0, as well as on a missing or bad input.
FLAT_RUNS = $(foreach pair,lce_top:$(TOP_OUT) lce_bank:$(BANK_OUT) lce_xbar:$(XBAR_OUT), \
  $(if $(filter build/signoff/$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))), \
    build/signoff/$(word 1,$(subst :, ,$(pair))).stamp))

flat-sta: $(FLAT_RUNS)
	failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    MODE=$$mode CORNER=$$corner THREADS=$(THREADS) scripts/flat_sta.sh || failed=$$((failed + 1)); \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "flat-sta: $$failed of 4 runs failed" >&2; exit 1; fi

# Spoiled copies of the same inputs; the script must fail on each.
selftest-flat:
	THREADS=$(THREADS) scripts/selftest_flat.sh
