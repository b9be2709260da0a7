SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 8
CONFIG := signoff/llc_slice.toml

.PHONY: all ci function signoff-early clean

all: place

include flow/flow.mk
include tb/tb.mk
include model/model.mk

# lock, design, bench, coverage and mutants, as in CI
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# constraints and taps on the placed database alone
signoff-early: $(PLACED_ODB)
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(THREADS) --out build/signoff/early

# the function checks beside the flow through global placement and its checks
ci:
	$(MAKE) -j 2 function THREADS=6 check-place FLOW_THREADS=8

clean:
	rm -rf build/*
