FINAL_ODB ?= build/flow/results/asap7/llc_slice/base/6_final.odb
FINAL_SPEF ?= build/flow/results/asap7/llc_slice/base/6_final.spef
CHECK_WORK ?= build/flow
CHECK_THREADS ?= $(or $(FLOW_THREADS),3)
CLOCK_MODES := func shift
CLOCK_CORNERS := slow fast

# a database that is not routed yet can be timed on a placement estimate (CHECK_ESTIMATE=placement);
# the check then says so, and the SPEF is not read
CHECK_ESTIMATE ?=
CHECK_PARASITICS = CHECK_SPEF=$(if $(CHECK_ESTIMATE),,$(abspath $(FINAL_SPEF))) CHECK_ESTIMATE=$(CHECK_ESTIMATE)

CHECK_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(CHECK_WORK)) \
  NUM_CORES=$(CHECK_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# the table, the failures and any tool error of a check's log
CHECK_SUMMARY = awk '/^(FAIL|Error|\[ERROR)/ {print; next} /^(clock budget|cell share)[,:]/ {show = 1} show'

.PHONY: check-clock check-cells checks-cases check-clock-cases check-cells-cases

# insertion delay and skew, each mode at each corner, one corner a session
check-clock:
	@set -o pipefail; failed=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    $(CHECK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_budget.tcl RUN_LOG_NAME_STEM=clock_budget_$${mode}_$${corner} \
	      CHECK_ODB=$(abspath $(FINAL_ODB)) $(CHECK_PARASITICS) CHECK_MODE=$$mode CHECK_CORNER=$$corner 2>&1 \
	      | $(CHECK_SUMMARY) || failed=1; \
	  done; \
	done; \
	exit $$failed

# hold buffer and SLVT shares
check-cells:
	@set -o pipefail; \
	$(CHECK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/cell_share.tcl RUN_LOG_NAME_STEM=cell_share \
	  CHECK_ODB=$(abspath $(FINAL_ODB)) 2>&1 | $(CHECK_SUMMARY)

# each bad input must make its check fail with a FAIL line that names what the input broke (its
# "expect:" line), so that a database failing on its own does not hide a missed case
CLOCK_CASES := $(wildcard tests/cases/clock_budget_*)
CELL_CASES := $(wildcard tests/cases/cell_share_*)
CASE_LOGS := $(abspath $(CHECK_WORK))/cases

# the verdict on one bad input: its status, its name and its log
CASE_VERDICT = verdict() { \
	  expect=$$(sed -n 's/^expect: //p' $$3 | tail -n 1); \
	  if [ $$1 -eq 0 ]; then echo "$$2: not caught"; missed=1; \
	  elif grep '^FAIL: ' $$3 | grep -qF -- "$${expect:-FAIL}"; then echo "$$2: caught"; grep '^FAIL: ' $$3 | sed 's/^/  /'; \
	  else echo "$$2: failed, but no FAIL line names '$$expect', see $$3"; missed=1; fi; \
	}

checks-cases:
	@failed=0; \
	$(MAKE) --no-print-directory check-clock-cases || failed=1; \
	$(MAKE) --no-print-directory check-cells-cases || failed=1; \
	exit $$failed

# the clock budget's cases need the final database's SPEF; the cell shares' run on any database
check-clock-cases:
	@mkdir -p $(CASE_LOGS); missed=0; \
	if [ -z "$(CLOCK_CASES)" ]; then echo "no bad inputs for the clock budget in tests/cases"; exit 1; fi; \
	$(CASE_VERDICT); \
	for input in $(CLOCK_CASES); do \
	  log=$(CASE_LOGS)/$$(basename $$input .tcl).log; \
	  $(CHECK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_budget.tcl RUN_LOG_NAME_STEM=case_$$(basename $$input .tcl) \
	    CHECK_ODB=$(abspath $(FINAL_ODB)) $(CHECK_PARASITICS) CHECK_MODE=func CHECK_CORNER=slow \
	    CHECK_CASE=$(CURDIR)/$$input >$$log 2>&1 && status=0 || status=$$?; \
	  verdict $$status $$input $$log; \
	done; \
	log=$(CASE_LOGS)/clock_budget_missing_spef.log; \
	$(CHECK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_budget.tcl RUN_LOG_NAME_STEM=case_clock_budget_missing_spef \
	  CHECK_ODB=$(abspath $(FINAL_ODB)) CHECK_SPEF=$(abspath $(CASE_LOGS))/missing.spef CHECK_ESTIMATE= \
	  CHECK_MODE=func CHECK_CORNER=slow >$$log 2>&1 && status=0 || status=$$?; \
	echo "expect: missing.spef is missing" >> $$log; \
	verdict $$status "clock budget with a missing SPEF" $$log; \
	log=$(CASE_LOGS)/clock_budget_bare_trunk.log; \
	awk 'NR == FNR { if ($$2 == "clock_trunk") id = $$1; next } /^\*D_NET / { skip = ($$2 == id) } !skip' \
	  $(abspath $(FINAL_SPEF)) $(abspath $(FINAL_SPEF)) > $(CASE_LOGS)/bare_trunk.spef; \
	$(CHECK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_budget.tcl RUN_LOG_NAME_STEM=case_clock_budget_bare_trunk \
	  CHECK_ODB=$(abspath $(FINAL_ODB)) CHECK_SPEF=$(CASE_LOGS)/bare_trunk.spef CHECK_ESTIMATE= \
	  CHECK_MODE=func CHECK_CORNER=slow >$$log 2>&1 && status=0 || status=$$?; \
	echo "expect: clock nets have no parasitics" >> $$log; \
	verdict $$status "clock budget with the trunk's parasitics removed" $$log; \
	exit $$missed

check-cells-cases:
	@mkdir -p $(CASE_LOGS); missed=0; \
	if [ -z "$(CELL_CASES)" ]; then echo "no bad inputs for the cell shares in tests/cases"; exit 1; fi; \
	$(CASE_VERDICT); \
	for input in $(CELL_CASES); do \
	  log=$(CASE_LOGS)/$$(basename $$input .tcl).log; \
	  $(CHECK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/cell_share.tcl RUN_LOG_NAME_STEM=case_$$(basename $$input .tcl) \
	    CHECK_ODB=$(abspath $(FINAL_ODB)) CHECK_CASE=$(CURDIR)/$$input >$$log 2>&1 && status=0 || status=$$?; \
	  verdict $$status $$input $$log; \
	done; \
	exit $$missed
