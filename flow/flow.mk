FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/llc_slice/base
FLOW_THREADS ?= $(or $(THREADS),8)
PLACED_ODB := build/flow/placed.odb

# the design's partition count, for the floorplan check's shadow macros
PARTITIONS := $(shell sed -n 's/^ *parameter int PARTITIONS = \([0-9]*\).*/\1/p' rtl/llc_slice.sv)

# the platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan
# twin, so flops map to DFFHQN and are swapped for SDFH after the floorplan.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_RTL := design.json $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_SDC := flow/flow.sdc constraints/llc_slice_func.sdc
FLOORPLAN_SCRIPTS := flow/config.mk flow/floorplan.tcl flow/die_size.tcl flow/scan_swap.tcl

# a stage is redone when the content of its inputs changes, not their dates: each stage depends on a
# stamp holding the checksum of its inputs, rewritten only when that checksum changes
FLOW_STAMPS := $(FLOW_WORK)/stamps
define flow_stamp
$(FLOW_STAMPS)/$(1): FORCE
	@mkdir -p $$(@D)
	@sha1sum $(2) $(3) | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call flow_stamp,synth,$(FLOW_RTL) flow/synth.mk flow/synth.tcl,))
$(eval $(call flow_stamp,floorplan,$(FLOW_SDC) $(FLOORPLAN_SCRIPTS),))
$(eval $(call flow_stamp,macros,flow/floorplan.tcl flow/macro_place.tcl flow/bands.tcl,))
$(eval $(call flow_stamp,taps,flow/tapcell.tcl,))
$(eval $(call flow_stamp,grid,flow/pdn.tcl,))
$(eval $(call flow_stamp,pins,flow/floorplan.tcl flow/pins.tcl,))
$(eval $(call flow_stamp,place,flow/after_global_place.tcl flow/scan_stitch.tcl,))
$(eval $(call flow_stamp,cts,flow/layout.mk flow/after_clock_tree.tcl $(wildcard flow/clock_tree.tcl flow/macro_clocks.tcl),))
$(eval $(call flow_stamp,route,flow/layout.mk flow/before_global_route.tcl flow/clock_rule.tcl flow/after_global_route.tcl,))
$(eval $(call flow_stamp,eco,flow/layout.mk flow/eco.tcl flow/eco_extract.tcl flow/eco_report.tcl flow/final_names.tcl flow/route_steps.tcl flow/route_guard.tcl flow/clock_rule.tcl,))
$(eval $(call flow_stamp,droute,flow/route.mk,))
$(eval $(call flow_stamp,droute_resume,flow/route_resume.tcl flow/route_steps.tcl,))
$(eval $(call flow_stamp,droute_last,flow/route_last.tcl flow/route_steps.tcl flow/route_guard.tcl,))
$(eval $(call flow_stamp,final,flow/layout.mk flow/final_names.tcl,))
.PHONY: FORCE
FORCE:

.PHONY: synth floorplan place check-place check-place-cases flow-picture

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(PLACED_ODB)

# the fast corner's copies of the macro views, each under a library name of its own
FAST_MACRO_LIBS := $(foreach memory,fakeram7_2048x39 fakeram7_64x256 fakeregfile_128x64,build/libs/$(memory)_fast.lib)
build/libs/%_fast.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed '1s/^library( *\([A-Za-z0-9_]*\) *)/library(\1_fast)/' $< > $@
	grep -q '^library($*_fast)' $@

# synthesis
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth $(FAST_MACRO_LIBS)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v

# floorplan; a changed SDC restarts here, read again with the synthesized netlist
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan
	cp flow/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan do-2_floorplan.sdc

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_STAMPS)/macros
	$(ORFS) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb $(FLOW_STAMPS)/taps
	$(ORFS) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_STAMPS)/grid
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan

# global placement, timing driven, with the pins placed between its two passes
$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io

$(FLOW_RESULTS)/3_2_place_iop.odb: $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb $(FLOW_STAMPS)/pins
	$(ORFS) do-3_2_place_iop

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/3_2_place_iop.odb $(FLOW_STAMPS)/place
	$(ORFS) do-3_3_place_gp

$(PLACED_ODB): $(FLOW_RESULTS)/3_3_place_gp.odb
	cp $< $@

# buffering and legal places
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# clock tree, with setup and hold repair in its post-tree hook
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts
	$(ORFS) do-4_1_cts do-4_cts

# global routing with the flow's repair and antenna rounds, then detailed routing and fill cells
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route
	$(ORFS) do-5_1_grt

# detailed routing in stages, each redone only when its own inputs change and each short enough for a
# working session, since a session's end stops every run and the router keeps nothing between runs. The
# first runs the stock router's first iterations (flow/route.mk) and keeps their routes apart. The second
# resumes the router on them (flow/route_resume.tcl): a check step, then steps 1 to 7 of the schedule in
# flow/route_steps.tcl. The third repairs timing on the second stage's routes with their extraction
# (flow/eco_extract.tcl, then flow/eco.tcl) and resumes the router on the repaired database for step 8
# (about 3 h 15 min on 14 threads, run record r20). The last resumes it again, steps 9 to 40, starting it
# once more where a step breaks nets (flow/route_last.tcl), then places the fill cells.
$(FLOW_RESULTS)/5_2_route_first.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/droute
	$(ORFS) do-5_2_route
	mv $(FLOW_RESULTS)/5_2_route.odb $@

$(FLOW_RESULTS)/5_2_route_second.odb: $(FLOW_RESULTS)/5_2_route_first.odb $(FLOW_STAMPS)/droute_resume
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_second \
	  ROUTE_RESUME_FROM=5_2_route_first.odb ROUTE_RESUME_TO=5_2_route_second.odb \
	  ROUTE_RESUME_FIRST_STEP=0 ROUTE_RESUME_LAST_STEP=7 ROUTE_RESUME_DRC=5_2_route_second_drc.rpt

FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/llc_slice/base
$(FLOW_RESULTS)/5_2_route_third.odb: $(FLOW_RESULTS)/5_2_route_second.odb $(FLOW_STAMPS)/droute_resume $(FLOW_STAMPS)/eco
	mkdir -p $(FLOW_REPORTS)
	rm -f $(FLOW_REPORTS)/5_eco_timing.rpt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_route_second_extract \
	  ECO_ODB=5_2_route_second.odb ECO_SPEF=$(FLOW_RESULTS)/5_2_route_second.spef ECO_LABEL="second stage"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_route_third \
	  ECO_FROM=5_2_route_second.odb ECO_TO=5_2_route_third.odb ECO_SPEF=$(FLOW_RESULTS)/5_2_route_second.spef \
	  ECO_FIRST_STEP=7 ECO_LAST_STEP=8 ECO_DRC=5_2_route_third_drc.rpt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_route_third.odb $(FLOW_STAMPS)/droute_last
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_last.tcl RUN_LOG_NAME_STEM=5_2_route_last \
	  ROUTE_RESUME_FROM=5_2_route_third.odb ROUTE_RESUME_TO=5_2_route.odb \
	  ROUTE_RESUME_FIRST_STEP=8 ROUTE_RESUME_LAST_STEP=40 ROUTE_RESUME_DRC=5_route_drc.rpt
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# a further repair round on the routed database (before fill cells) with extracted parasitics, the
# changed nets routed again, into a database of its own beside the routed one, extracted again in a
# session of its own. It stands outside the layout's chain.
$(FLOW_RESULTS)/5_2_route_repaired.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/eco
	mkdir -p $(FLOW_REPORTS)
	rm -f $(FLOW_REPORTS)/5_eco_timing.rpt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_before \
	  ECO_ODB=5_2_route.odb ECO_SPEF=$(FLOW_RESULTS)/5_eco_before.spef ECO_LABEL=before
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco \
	  ECO_FROM=5_2_route.odb ECO_TO=5_2_route_repaired.odb ECO_SPEF=$(FLOW_RESULTS)/5_eco_before.spef \
	  ECO_FIRST_STEP=0 ECO_LAST_STEP=40 ECO_DRC=5_eco_drc.rpt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_after \
	  ECO_ODB=5_2_route_repaired.odb ECO_SPEF=$(FLOW_RESULTS)/5_eco_after.spef ECO_LABEL="after repair"

# metal fill, the final database, netlist, extraction and the GDS
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/final
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# bump sites for the static drop analysis, written into the sign-off configuration
.PHONY: power-sources check-power-sources
power-sources: $(FLOW_RESULTS)/2_floorplan.odb
	BUMPS_ODB=$< BUMPS_TOML=signoff/power_sources.toml \
	  openroad -no_init -no_splash -exit -threads 1 scripts/bumps.tcl

# the committed bump sites must be those of the floorplan as built
POWER_SOURCES ?= signoff/power_sources.toml
check-power-sources: $(FLOW_RESULTS)/2_floorplan.odb
	BUMPS_ODB=$< BUMPS_TOML=build/flow/power_sources.toml \
	  openroad -no_init -no_splash -exit -threads 1 scripts/bumps.tcl
	@if cmp -s build/flow/power_sources.toml $(POWER_SOURCES); then echo "power sources: as built"; \
	else echo "FAIL: $(POWER_SOURCES) is not the floorplan's; run make power-sources"; exit 1; fi

.PHONY: layout cts grt route-first route-second route-third route eco
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route-first: $(FLOW_RESULTS)/5_2_route_first.odb
route-second: $(FLOW_RESULTS)/5_2_route_second.odb
route-third: $(FLOW_RESULTS)/5_2_route_third.odb
route: $(FLOW_RESULTS)/5_route.odb
eco: $(FLOW_RESULTS)/5_2_route_repaired.odb
layout: $(FLOW_RESULTS)/6_final.gds

# the flow's own checks, then the sign-off constraint and tap checks
check-place: $(PLACED_ODB) check-power-sources
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_func CHECK_ODB=$(CURDIR)/$(PLACED_ODB) CHECK_MODE=func
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_shift CHECK_ODB=$(CURDIR)/$(PLACED_ODB) CHECK_MODE=shift
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(CURDIR)/$(PLACED_ODB) CHECK_PARTITIONS=$(PARTITIONS)
	signoff run signoff/llc_slice.toml --early $(PLACED_ODB) -j $(FLOW_THREADS) --out build/signoff/early

# each bad input must make its check fail
FLOW_CASES := $(wildcard tests/cases/flow_*)
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*)
check-place-cases: $(PLACED_ODB)
	@for input in $(FLOW_CASES); do \
	  if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=case_$$(basename $$input) \
	      CHECK_ODB=$(CURDIR)/$(PLACED_ODB) CHECK_MODE=func CHECK_CASE=$(CURDIR)/$$input >/dev/null 2>&1; \
	  then echo "$$input: not caught"; exit 1; else echo "$$input: caught"; fi; \
	done
	@for input in $(FLOORPLAN_CASES); do \
	  if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=case_$$(basename $$input) \
	      CHECK_ODB=$(CURDIR)/$(PLACED_ODB) CHECK_PARTITIONS=$(PARTITIONS) CHECK_CASE=$(CURDIR)/$$input >/dev/null 2>&1; \
	  then echo "$$input: not caught"; exit 1; else echo "$$input: caught"; fi; \
	done
	@if $(MAKE) --no-print-directory check-power-sources POWER_SOURCES=tests/cases/power_sources_stale.toml >/dev/null 2>&1; \
	then echo "tests/cases/power_sources_stale.toml: not caught"; exit 1; else echo "tests/cases/power_sources_stale.toml: caught"; fi

# placement picture
flow-picture: $(PLACED_ODB)
	PICTURE_ODB=$(PLACED_ODB) PICTURE_PNG=build/flow/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/picture.tcl

# the routed layout, wires drawn
.PHONY: layout-picture
layout-picture: $(FLOW_RESULTS)/6_final.gds
	PICTURE_ODB=$(FLOW_RESULTS)/6_final.odb PICTURE_PNG=build/flow/layout.png PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/picture.tcl
