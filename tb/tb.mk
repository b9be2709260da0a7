# testbench runs with Verilator, outside the sign-off command

TB_DIR := build/tb
TB_JOBS ?= 4
TB_PERIOD_NS := 1.176
TB_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TB_FILES := tb/llc_fault_pkg.sv tb/llc_model.sv tb/llc_tb.sv
TB_MODELS := $(wildcard sim/*.sv)
TB_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_FLAGS := --binary --timing -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style
TB_PARTITIONS := 6 8
TB_PARTITION_RUNS := +test=partitions +test=replacement +test=mshr "+test=random +seed=3"

.PHONY: bench bench-partitions bench-cases

$(TB_DIR)/obj/llc_tb: $(TB_RTL) $(TB_FILES) $(TB_MODELS)
	mkdir -p $(TB_DIR)
	verilator $(TB_FLAGS) --top-module llc_tb -Mdir $(TB_DIR)/obj -o llc_tb \
	  $(TB_RTL) $(TB_MODELS) $(TB_FILES) $(TB_CELLS) > $(TB_DIR)/build.log 2>&1

# every run of the sign-off bench, with its own log
bench: $(TB_DIR)/obj/llc_tb
	@python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" | \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  $(TB_DIR)/obj/llc_tb $$args +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/$$name.log 2>&1 || true; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(TB_DIR)/$$name.log | tail -1); \
	  printf '%-28s %6.2f s  %s\n' "$$name" "$$(echo "$$end - $$start" | bc)" "$${verdict:-no verdict}"; \
	done | tee $(TB_DIR)/bench.txt
	@! grep -qv 'BENCH PASS' $(TB_DIR)/bench.txt

# the same bench with the design built at fewer partitions
$(TB_DIR)/partitions_%/partitions_tb: $(TB_RTL) $(TB_FILES) $(TB_MODELS) tests/partitions_tb.sv
	mkdir -p $(TB_DIR)/partitions_$*
	verilator $(TB_FLAGS) --top-module partitions_tb -GPARTITIONS=$* \
	  '+define+LLC_TB_DUT_PARAMETERS=#(.PARTITIONS(PARTITIONS))' \
	  -Mdir $(TB_DIR)/partitions_$* -o partitions_tb \
	  $(TB_RTL) $(TB_MODELS) $(TB_FILES) tests/partitions_tb.sv $(TB_CELLS) > $(TB_DIR)/partitions_$*/build.log 2>&1

bench-partitions: $(foreach p,$(TB_PARTITIONS),$(TB_DIR)/partitions_$(p)/partitions_tb)
	@for p in $(TB_PARTITIONS); do \
	  for args in $(TB_PARTITION_RUNS); do \
	    name=partitions_$$p.$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	    $(TB_DIR)/partitions_$$p/partitions_tb $$args +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/$$name.log 2>&1 || true; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(TB_DIR)/$$name.log | tail -1); \
	    printf '%-40s %s\n' "$$name" "$${verdict:-no verdict}"; \
	  done; \
	done | tee $(TB_DIR)/bench_partitions.txt
	@! grep -qv 'BENCH PASS' $(TB_DIR)/bench_partitions.txt

# each deliberate RTL bug in tests/cases must make its run fail
TB_CASES := $(patsubst tests/cases/%.patch,%,$(wildcard tests/cases/bench_*.patch))

bench-cases:
	@for name in $(TB_CASES); do \
	  test=$$(echo $$name | cut -d_ -f2); \
	  dir=$(TB_DIR)/cases/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  if ! patch -s -p1 -d $$dir < tests/cases/$$name.patch > $$dir/patch.log 2>&1; then \
	    echo "$$name patch does not apply"; continue; \
	  fi; \
	  verilator $(TB_FLAGS) --top-module llc_tb -Mdir $$dir/obj -o llc_tb \
	    $(patsubst rtl/%,$$dir/rtl/%,$(TB_RTL)) $(TB_MODELS) $(TB_FILES) $(TB_CELLS) > $$dir/build.log 2>&1; \
	  $$dir/obj/llc_tb +test=$$test +period_ns=$(TB_PERIOD_NS) > $$dir/run.log 2>&1 || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$dir/run.log | head -1); \
	  printf '%-34s %s\n' "$$name" "$${verdict:-no verdict}"; \
	done | tee $(TB_DIR)/bench_cases.txt
	@! grep -qv 'BENCH FAIL' $(TB_DIR)/bench_cases.txt
