SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 8
CONFIG := signoff/llc_slice.toml

.PHONY: all ci function signoff-early signoff signoff-record clean

all: place

include flow/flow.mk
include tb/tb.mk
include model/model.mk
include scripts/checks.mk
include scripts/sim.mk

# lock, design, bench, coverage and mutants, as in CI
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# constraints and taps on the placed database alone
signoff-early: $(PLACED_ODB)
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(THREADS) --out build/signoff/early

# the whole sign-off from a clean checkout: the layout to GDS, the sign-off command in both modes at
# SS and FF, with its figures written to runs/signoff.csv, and the project's own checks. Every check runs;
# the target fails if any of them failed.
signoff: layout check-place
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) --record --out build/signoff/llc_slice || status=1; \
	$(MAKE) --no-print-directory scan-flush || status=1; \
	$(MAKE) --no-print-directory xprop || status=1; \
	$(MAKE) --no-print-directory check-clock || status=1; \
	$(MAKE) --no-print-directory check-cells || status=1; \
	exit $$status

# the figures of runs/signoff.csv, from a whole sign-off run
signoff-record: layout
	signoff run $(CONFIG) -j $(THREADS) --record --out build/signoff/llc_slice

# the function checks beside the flow through global placement and its checks
ci:
	$(MAKE) -j 2 function THREADS=6 check-place FLOW_THREADS=8

clean:
	rm -rf build/*
