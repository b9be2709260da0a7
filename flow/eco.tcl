# repair on a routed database (ECO_FROM, before fill cells): timing from extracted parasitics at both
# corners (ECO_SPEF, written by flow/eco_extract.tcl in a session of its own), setup and hold repaired with
# the flow's margins, new and resized cells legalized, the wires of the nets that changed removed, and
# the detailed router resumed from step ECO_FIRST_STEP to step ECO_LAST_STEP of its schedule, into ECO_TO.
# The layout's third routing stage runs it on the second stage's routes (flow/flow.mk); `make eco` runs it
# again on a routed database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM) 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# the same renaming as in the extraction session, so that the SPEF's names are the database's
source $::env(FLOW_DIR)/final_names.tcl
source $::env(FLOW_DIR)/eco_report.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
eco_slacks "routed, read back in the repair session"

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

lassign [eco_snapshot $block] cells_before nets_before

# the upper clock tree's rule held to double width on M6 and above (flow/clock_rule.tcl); where that
# changes the rule, its nets lose their wires below and the router's check step routes them again whole
source $::env(FLOW_DIR)/clock_rule.tcl
set narrowed [narrow_clock_rule $block clock_upper M6]
set rule_nets {}
if {$narrowed > 0} {
  set rule [$block findNonDefaultRule clock_upper]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule} {
      lappend rule_nets [$net getName]
    }
  }
}
puts "clock rule: $narrowed layer rules narrowed below M6, [llength $rule_nets] nets to route again"

# the signal wires are detached from their nets while the resizer works. With detailed wires on its nets
# the incremental global router builds its routes from them, and the resizer's first move on a net then
# stops at RSZ-0074 (a route that reaches one pin of two; on the platform's gcd and on r13's routed
# database); with them detached it builds its routes from the stored guides, as at the global-route stage.
# The incremental mode must be on before the first change: without it the router's database callback
# crashes on the first pin swap or size-up (grt::GlobalRouter::addDirtyNet, on r13's routed database).
set wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set wires [$net getName] $wire
    $wire detach
  }
}
puts "signal wires detached: [dict size $wires]"
global_route -start_incremental
repair_timing_helper -setup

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
foreach name $rule_nets {
  dict set touched $name 1
}
# the detached wires go back to their nets where neither the net nor its cells changed nor their rule, and
# are destroyed elsewhere; the global router's end of the incremental mode then removes the wires of the other nets
# that it routes again
set reattached 0
dict for {name wire} $wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $touched $name]} {
    odb::dbWire_destroy $wire
  } else {
    $wire attach $net
    incr reattached
  }
}
set added [expr {[dict size $cells_after] - [dict size $cells_before]}]
puts "repair added $added cells; [dict size $touched] nets changed, $reattached wires attached again"
global_route -end_incremental
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "nets to route: $unrouted"

# the detailed router resumed on the routes (flow/route_steps.tcl), not run again from its first
# iteration: the stock router would route every window of the block again (run record r18). Its check
# step routes the nets that lost their wires and finds the violations, and the steps after it route
# again the windows that hold violations, up to step ECO_LAST_STEP of the schedule. A step that breaks a
# net ends the stage with the wires of the nets under a non-default rule removed (flow/route_guard.tcl);
# the next stage's check step routes them again. Otherwise every net must be routed.
source $::env(FLOW_DIR)/route_steps.tcl
source $::env(FLOW_DIR)/route_guard.tcl
set violations [guarded_resume $::env(ECO_FIRST_STEP) $::env(ECO_LAST_STEP) [file join $::env(REPORTS_DIR) $::env(ECO_DRC)]]
if {$violations < 0} {
  puts "repaired database: a step broke nets, [llength $::route_guard_removed] nets left for the next stage to route"
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [lsearch -exact $::route_guard_removed [$net getName]] < 0} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    utl::error FLW 961 "the repaired database has unrouted nets besides those removed: [lrange $unrouted 0 9]"
  }
} else {
  puts "repaired database routed with $violations violations"
  if {![design_is_routed]} {
    utl::error FLW 960 "the repaired database has unrouted nets"
  }
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_TO)
