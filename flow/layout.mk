# clock tree: the stock repair is skipped, and the post-tree hook reads the SDC again with the
# tree built, so that the port budgets follow the clock arrivals, then repairs setup and hold
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/after_clock_tree.tcl
export FLOW_SDC_FILE = $(FLOW_DIR)/flow.sdc

# repair margins in ps; hold keeps a little over the specification's 8 ps of uncertainty for
# the difference between the flow's extraction and the sign-off's
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# slew and capacitance are repaired to 80% of their limits, so that what routing adds stays inside them:
# r13's routed database had 859 slew misses at SS where global routing had left 130
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# the flow's own metric reports time every stage at both corners; the hooks write the reports used
export SKIP_REPORT_METRICS = 1

# the register file has no layout, like the other kit macros
export GDS_ALLOW_EMPTY = fake.*

# global routing without the flow's repair rounds: on this design its hold repair treated about ten
# endpoints a minute, over an hour in all. Setup and hold are repaired after the tree with the
# margins above, and what global and detailed routing leave is repaired on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1

# in their place, the stage ends with a repair of slew, capacitance and setup alone on the global
# routes' parasitics, the changed nets routed again (flow/after_global_route.tcl)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/after_global_route.tcl

# the global router's capacity per layer, set ahead of it (flow/before_global_route.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/before_global_route.tcl

# the final database and netlist keep no instance under a net's name
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_names.tcl
