# repair on the routed database (5_2_route.odb, before fill cells): timing from extracted parasitics at
# both corners, setup and hold repaired with the flow's margins, new and moved cells legalized, and only
# the nets that changed routed again, into 5_2_route_repaired.odb
# It does not run in this OpenROAD (run record r14): without the global routes in memory the resizer's
# first change crashes the global router's database callback, and with an incremental global route
# started on the loaded database it stops at RSZ-0074, as the changed nets have no complete global route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set ::eco_report [file join $::env(REPORTS_DIR) 5_eco_timing.rpt]
file delete $::eco_report

define_process_corner -ext_model_index 0 X
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_slacks {label} {
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -corner $corner -max]
    set total [sta::total_negative_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    set line [format "%s, %s: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" \
      $label $corner $setup $total $hold]
    puts $line
    set out [open $::eco_report a]
    puts $out $line
    close $out
  }
}

proc eco_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

eco_extract 5_eco_before
eco_slacks "routed, before repair"

lassign [eco_snapshot $block] cells_before nets_before

global_route -start_incremental
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# nets whose pins changed, or that touch a new, resized or moved cell, lose their wires
lassign [eco_snapshot $block] cells_after nets_after
set touched [dict create]
dict for {name shape} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $shape} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set added [expr {[dict size $cells_after] - [dict size $cells_before]}]
puts "repair added $added cells; $rerouted nets routed again"
global_route -end_incremental

detailed_route \
  -output_drc [file join $::env(REPORTS_DIR) 5_eco_drc.rpt] \
  -output_maze [file join $::env(RESULTS_DIR) eco_maze.log] \
  -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 960 "the repaired database has unrouted nets"
}

eco_extract 5_eco_after
eco_slacks "routed, after repair"
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $::eco_report
  report_checks -corner $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $::eco_report
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route_repaired.odb
