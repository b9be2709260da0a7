# netlist simulations with Icarus: scan flush through every chain, and reset in four states

NETLIST ?= build/flow/results/asap7/llc_slice/base/6_final.v
SCAN_CHAINS ?= build/flow/results/asap7/llc_slice/base/scan_chains.txt
SCAN_CHAIN_COUNT ?= 16
SIM_DIR := build/sims
SIM_FLAGS := -g2012 -Wno-timescale
SIM_MODELS := tb/llc_fault_pkg.sv $(wildcard sim/*.sv)

.PHONY: scan-flush xprop sim-cases sim-case-inputs

# the kit's models carry the R flavour only, so each flavour gets a renamed copy. Flop and latch outputs
# get 10 ps because the models have no delays, and data would otherwise race ahead of a clock that
# passes more buffers in zero time.
FLOW_HOME ?= /opt/orfs/flow
SIM_CELL_SOURCE := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_FILES := $(notdir $(wildcard $(SIM_CELL_SOURCE)/asap7sc7p5t_*.v)) empty.v
SIM_CELLS := $(foreach flavour,R L SL,$(addprefix $(SIM_DIR)/cells/$(flavour)_,$(SIM_CELL_FILES)))

define sim_cells
$(SIM_DIR)/cells/$(1)_%.v: $(SIM_CELL_SOURCE)/%.v
	@mkdir -p $$(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(1)/g' -e 's/^\(\s*\)buf (Q/\1buf #(0.01) (Q/' $$< > $$@
endef
$(foreach flavour,R L SL,$(eval $(call sim_cells,$(flavour))))

# shell steps on $dir, $netlist, $chains and $count, each ending with a PASS or FAIL line in $dir/run.log
SCAN_FLUSH_RUN = \
  rm -rf $$dir; mkdir -p $$dir; \
  if iverilog $(SIM_FLAGS) -s scan_flush_tb -P scan_flush_tb.CHAINS=$$count -o $$dir/sim.vvp \
       scripts/scan_flush_tb.sv $(SIM_MODELS) $(SIM_CELLS) $$netlist > $$dir/build.log 2>&1; then \
    vvp -n $$dir/sim.vvp +chains=$$chains > $$dir/run.log 2>&1 || true; \
  else \
    echo "SCAN FLUSH FAIL: build failed, see $$dir/build.log" > $$dir/run.log; \
  fi

XPROP_RUN = \
  rm -rf $$dir; mkdir -p $$dir; \
  if iverilog $(SIM_FLAGS) -s reset_xprop_tb -o $$dir/sim.vvp \
       scripts/reset_xprop_tb.sv $(SIM_MODELS) $(SIM_CELLS) $$netlist > $$dir/build.log 2>&1; then \
    vvp -n $$dir/sim.vvp > $$dir/run.log 2>&1 || true; \
  else \
    echo "XPROP FAIL: build failed, see $$dir/build.log" > $$dir/run.log; \
  fi

# the flow may rewrite its results at any time, so each run works on its own copies
scan-flush: $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)/scan_flush_inputs
	@cp $(NETLIST) $(SIM_DIR)/scan_flush_inputs/netlist.v || { echo "SCAN FLUSH FAIL: no netlist $(NETLIST)"; exit 1; }
	@cp $(SCAN_CHAINS) $(SIM_DIR)/scan_flush_inputs/chains.txt || \
	  { echo "SCAN FLUSH FAIL: no chain description $(SCAN_CHAINS)"; exit 1; }
	@dir=$(SIM_DIR)/scan_flush; netlist=$(SIM_DIR)/scan_flush_inputs/netlist.v; \
	  chains=$(SIM_DIR)/scan_flush_inputs/chains.txt; count=$(SCAN_CHAIN_COUNT); $(SCAN_FLUSH_RUN)
	@grep -E '^(description|chain|SCAN FLUSH)' $(SIM_DIR)/scan_flush/run.log || true
	@grep -q '^SCAN FLUSH PASS' $(SIM_DIR)/scan_flush/run.log || { echo "see $(SIM_DIR)/scan_flush/run.log"; exit 1; }

xprop: $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)/xprop_inputs
	@cp $(NETLIST) $(SIM_DIR)/xprop_inputs/netlist.v || { echo "XPROP FAIL: no netlist $(NETLIST)"; exit 1; }
	@dir=$(SIM_DIR)/xprop; netlist=$(SIM_DIR)/xprop_inputs/netlist.v; $(XPROP_RUN)
	@grep -E '^(unknown|credits|XPROP)' $(SIM_DIR)/xprop/run.log || true
	@grep -q '^XPROP PASS' $(SIM_DIR)/xprop/run.log || { echo "see $(SIM_DIR)/xprop/run.log"; exit 1; }

# bad inputs: a .py case damages a copy of the netlist, a .sed case a copy of the chain description. Each
# must end in its check's own FAIL line; a build error or a missing verdict is a miss. The small hand-written
# netlist must pass, which shows the flush can pass at all.
SIM_CASE_DIR := $(SIM_DIR)/cases
SIM_CASES := $(sort $(basename $(notdir $(wildcard tests/cases/scan_flush_*.py tests/cases/scan_flush_*.sed \
  tests/cases/xprop_*.py))))
SIM_CASE_VERDICTS := $(addprefix $(SIM_CASE_DIR)/,$(addsuffix /verdict,scan_flush_small $(SIM_CASES)))

sim-cases: $(SIM_CASE_VERDICTS)
	@cat $^ | tee $(SIM_CASE_DIR)/summary.txt
	@! grep -qv ' as expected$$' $(SIM_CASE_DIR)/summary.txt

sim-case-inputs:
	@mkdir -p $(SIM_CASE_DIR)
	@cp $(NETLIST) $(SIM_CASE_DIR)/netlist.v || { echo "no netlist $(NETLIST)"; exit 1; }
	@cp $(SCAN_CHAINS) $(SIM_CASE_DIR)/chains.txt || { echo "no chain description $(SCAN_CHAINS)"; exit 1; }

$(SIM_CASE_DIR)/%/verdict: sim-case-inputs $(SIM_CELLS) scripts/sim_netlist.py
	@name=$*; work=$(SIM_CASE_DIR)/$$name; dir=$$work/sim; mkdir -p $$work; \
	  netlist=$(SIM_CASE_DIR)/netlist.v; chains=$(SIM_CASE_DIR)/chains.txt; count=$(SCAN_CHAIN_COUNT); expect=FAIL; \
	  if [ $$name = scan_flush_small ]; then \
	    netlist=tests/cases/scan_flush_small_netlist.v; chains=tests/cases/scan_flush_small_chains.txt; count=2; expect=PASS; \
	  elif [ -f tests/cases/$$name.py ]; then \
	    python3 tests/cases/$$name.py $$netlist $$work/netlist.v > $$work/damage.log 2>&1 || \
	      { echo "$$name: damage script failed, see $$work/damage.log" > $@; exit 0; }; \
	    netlist=$$work/netlist.v; \
	  else \
	    sed -f tests/cases/$$name.sed $$chains > $$work/chains.txt; \
	    cmp -s $$chains $$work/chains.txt && { echo "$$name: description unchanged" > $@; exit 0; }; \
	    chains=$$work/chains.txt; \
	  fi; \
	  case $$name in xprop_*) $(XPROP_RUN);; *) $(SCAN_FLUSH_RUN);; esac; \
	  verdict=$$(grep -E '^(SCAN FLUSH|XPROP) (PASS|FAIL)' $$dir/run.log | tail -1); \
	  if echo "$$verdict" | grep -q " $$expect"; then note="as expected"; else note="NOT AS EXPECTED"; fi; \
	  printf '%-28s %s: %s\n' "$$name" "$${verdict:-no verdict}" "$$note" > $@
