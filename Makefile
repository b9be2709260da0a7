SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 8
CONFIG := signoff/llc_slice.toml

.PHONY: all ci function signoff-early signoff signoff-record clean

all: place

include flow/flow.mk
include flow/handoff.mk
include tb/tb.mk
include model/model.mk
include scripts/checks.mk
include scripts/sim.mk
include scripts/integration.mk

# lock, design, bench, coverage and mutants, as in CI
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# constraints and taps on the placed database alone
signoff-early: $(PLACED_ODB)
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(THREADS) --out build/signoff/early

# the whole sign-off from a clean checkout: the layout to GDS, the sign-off command in both modes at
# SS and FF, with its figures written to runs/signoff.csv, and the project's own checks. The own checks
# run beside the sign-off command, on two cores of the THREADS, each into its log under build/checks,
# which is printed when it ends. Every check runs; the target fails if any of them failed.
SIGNOFF_THREADS = $(shell echo $$(( $(THREADS) > 4 ? $(THREADS) - 2 : 2 )))
# the simulation cell models are made first, since the scan flush and the reset simulation both read them
signoff: layout check-place $(SIM_CELLS)
	mkdir -p build/checks
	status=0; \
	$(MAKE) --no-print-directory scan-flush > build/checks/scan_flush.log 2>&1 & flush=$$!; \
	( own=0; \
	  $(MAKE) --no-print-directory xprop || own=1; \
	  $(MAKE) --no-print-directory check-clock CHECK_THREADS=1 || own=1; \
	  $(MAKE) --no-print-directory check-cells CHECK_THREADS=1 || own=1; \
	  $(MAKE) --no-print-directory handoff HANDOFF_THREADS=1 || own=1; \
	  exit $$own ) > build/checks/own_checks.log 2>&1 & own=$$!; \
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --record --out build/signoff/llc_slice || status=1; \
	wait $$flush || status=1; \
	cat build/checks/scan_flush.log; \
	wait $$own || status=1; \
	cat build/checks/own_checks.log; \
	exit $$status

# the figures of runs/signoff.csv, from a whole sign-off run
signoff-record: layout
	signoff run $(CONFIG) -j $(THREADS) --record --out build/signoff/llc_slice

# the function checks and the random starts beside the flow through global placement and its checks,
# then the cell shares' bad inputs on the placed database
ci:
	$(MAKE) -j 3 function THREADS=6 random-start TB_JOBS=2 check-place FLOW_THREADS=8
	$(MAKE) check-cells-cases FINAL_ODB=$(PLACED_ODB) CHECK_THREADS=1

clean:
	rm -rf build/*
