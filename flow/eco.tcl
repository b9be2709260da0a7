# repair on the routed database (5_2_route.odb, before fill cells): timing from extracted parasitics at
# both corners, setup and hold repaired with the flow's margins, new and resized cells legalized, and only
# the nets that changed routed again, into 5_2_route_repaired.odb
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set ::eco_report [file join $::env(REPORTS_DIR) 5_eco_timing.rpt]
file delete $::eco_report

# an instance named as a net makes the SPEF reader take that net's nodes for the instance's pins
# (STA-1652 on 2,095 clock nets of r13), so instances are renamed apart from nets before extraction
source $::env(FLOW_DIR)/final_names.tcl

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

# the incremental mode must be on before the first change: without it the router's database callback
# crashes on the first pin swap or size-up (grt::GlobalRouter::addDirtyNet, on r13's routed database).
# Its routes are then the stored guides, and on r13 29,908 of 118,167 nets had a pin outside them. A
# setup move on such a net stops the repair (RSZ-0074, after nine pin swaps on r13); the stage goes on
# to hold with what setup had done by then.
global_route -start_incremental
if {[catch {repair_timing_helper -setup} message]} {
  puts "setup repair ended: $message"
}

# the hold repair is bounded as in the global routing stage; reaching the bound (RSZ-0060) ends it
if {[catch {repair_timing_helper -hold -max_buffer_percent 2} message]} {
  puts "hold repair ended: $message"
}

# endpoints that the hold repair leaves (RSZ-0064) get a buffer ahead of their pin where setup allows.
# The endpoints are listed first, since a buffer makes the paths found before it invalid.
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  lappend endpoints [get_property $path endpoint]
}
set hold_buffers 0
foreach endpoint $endpoints {
  if {[get_property $endpoint slack_max] < 50} continue
  if {[catch {insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $endpoint \
    -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers} message]} {
    puts "no hold buffer ahead of [get_full_name $endpoint]: $message"
    continue
  }
  incr hold_buffers
}
puts "hold buffers ahead of leftover endpoints: $hold_buffers"
eco_slacks "routed, after repair, changed nets estimated"

# unchanged cells are locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set added [expr {[dict size $cells_after] - [dict size $cells_before]}]
puts "repair added $added cells; [dict size $touched] nets routed again"
global_route -end_incremental

# the router can stop on a pin without access point on a net that was not touched (DRT-1231): that
# net loses its wires too, and the routing is run again
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    tee -variable route_log {
      detailed_route \
        -output_drc [file join $::env(REPORTS_DIR) 5_eco_drc.rpt] \
        -output_maze [file join $::env(RESULTS_DIR) eco_maze.log] \
        -droute_end_iter 64 -verbose 1
    }
  } message]
  if {!$failed} break
  if {$attempt == 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
    error $message
  }
  set iterm [$block findITerm $pin]
  set wire [[$iterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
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
