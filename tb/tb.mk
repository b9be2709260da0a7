# testbench runs with Verilator, outside the sign-off command

TB_DIR := build/tb
TB_JOBS ?= 4
TB_PERIOD_NS := 1.176
TB_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TB_FILES := tb/llc_fault_pkg.sv tb/llc_model.sv tb/llc_tb.sv
TB_MODELS := $(wildcard sim/*.sv)
TB_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_FLAGS := --binary --timing --x-initial unique -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style
TB_PARTITIONS := 6 8
TB_PARTITION_RUNS := +test=partitions +test=replacement +test=mshr "+test=random +seed=3"

.PHONY: bench bench-partitions bench-cases random-start random-start-cases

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

# the same bench with the design built at other partition counts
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

# the bench from an all-ones start and from random starts, with the design's assertions on. The bench
# build draws every variable's first value at run time, all ones with +verilator+rand+reset+1.
TB_START_SEEDS := 1 2 3 4
TB_START_RUNS := +test=reset +test=latency +test=mshr +test=errors "+test=random +seed=1"

# shell steps on $bench and $dir, a line for each start and run in $dir/starts.txt. A run passes with
# BENCH PASS, no BENCH FAIL, no failed assertion or other error, and a zero exit status within a minute.
TB_START_RUN = \
  rm -rf $$dir; mkdir -p $$dir; \
  for start in ones $(TB_START_SEEDS); do \
    if [ $$start = ones ]; then init=+verilator+rand+reset+1; \
    else init="+verilator+rand+reset+2 +verilator+seed+$$start"; fi; \
    for args in $(TB_START_RUNS); do \
      name=$$start.$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
      log=$$dir/$$name.log; \
      if timeout 60 $$bench $$init $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1 && grep -q '^BENCH PASS' $$log && \
         ! grep -q -e '^BENCH FAIL' -e '%Error' $$log; then \
        verdict=PASS; \
      else \
        reason=$$(grep -m 1 -e '%Error' -e '^BENCH FAIL' $$log || true); \
        verdict="FAIL $${reason:-no verdict}"; \
      fi; \
      printf '%-28s %s\n' "$$name" "$$verdict"; \
    done; \
  done | tee $$dir/starts.txt

random-start: $(TB_DIR)/obj/llc_tb
	@bench=$(TB_DIR)/obj/llc_tb; dir=$(TB_DIR)/random_start; $(TB_START_RUN)
	@test -s $(TB_DIR)/random_start/starts.txt
	@! grep -qv ' PASS$$' $(TB_DIR)/random_start/starts.txt

# each design with a bad assertion guard in tests/cases must fail a start on a design assertion
TB_START_CASES := $(patsubst tests/cases/%.patch,%,$(wildcard tests/cases/random_start_*.patch))

random-start-cases:
	@test -n "$(TB_START_CASES)" || { echo "no random_start patch in tests/cases"; exit 1; }
	@for name in $(TB_START_CASES); do \
	  work=$(TB_DIR)/cases/$$name; \
	  rm -rf $$work; mkdir -p $$work; cp -r rtl $$work/rtl; \
	  if ! patch -s -p1 -d $$work < tests/cases/$$name.patch > $$work/patch.log 2>&1; then \
	    echo "$$name patch does not apply"; continue; \
	  fi; \
	  if ! verilator $(TB_FLAGS) --top-module llc_tb -Mdir $$work/obj -o llc_tb \
	      $(patsubst rtl/%,$$work/rtl/%,$(TB_RTL)) $(TB_MODELS) $(TB_FILES) $(TB_CELLS) > $$work/build.log 2>&1; then \
	    echo "$$name build failed"; continue; \
	  fi; \
	  bench=$$work/obj/llc_tb; dir=$$work/runs; ( $(TB_START_RUN) ) > /dev/null; \
	  first=$$(grep -m 1 'Assertion failed' $$dir/starts.txt || true); \
	  if [ -n "$$first" ]; then echo "$$name caught: $$first"; else echo "$$name not caught"; fi; \
	done | tee $(TB_DIR)/random_start_cases.txt
	@test -s $(TB_DIR)/random_start_cases.txt
	@! grep -qv ' caught: ' $(TB_DIR)/random_start_cases.txt
