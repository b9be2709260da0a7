# the tree builder puts a root buffer, and in a few wide groups a second level, between each gate or
# level buffer and its leaves. Every buffer of the builder that drives only other buffers is taken
# out, so that the gate drives its leaf buffers itself and every register passes the same stages.
set block [ord::get_db_block]
proc drives_buffers_only {inst} {
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set upper_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [drives_buffers_only $inst]} {
    lappend upper_buffers $inst
  }
}
set removed 0
foreach inst $upper_buffers {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "clock tree: $removed buffers of the tree builder above the leaves taken out"

# a gate drives 2, 4 or 8 leaf buffers, as the tree builder split its registers. With 8 its stage took
# 47 to 62 ps against 22 to 48 ps with fewer, so those gates get the strongest gate cell.
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set strong 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set leaves 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      incr leaves
    }
  }
  if {$leaves >= 6} {
    $inst swapMaster $strong_gate
    incr strong
  }
}
puts "clock tree: $strong gates with 6 or more leaves resized to [$strong_gate getName]"

# macro clock pins onto the register tree
source $::env(FLOW_DIR)/macro_clocks.tcl

# timing with the tree built: the SDC is read again, so that the port budgets count from the
# clock arrivals that the tree gives
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# slew, capacitance and fanout first: the tree's clock gate copies join their test enable nets,
# which then cross the die unbuffered. On r10's tree this repair took 1,210 slew and 29
# capacitance misses to 3 and 0 in 38 s, and setup at SS from -38.2 to -29.3 ps.
repair_design_helper
estimate_parasitics -placement

# setup and hold at both corners, then legal places for what the repair added
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report [file join $::env(REPORTS_DIR) 4_cts_timing.rpt]
file delete $report
foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack -corner $corner -max]
  set hold [sta::worst_slack -corner $corner -min]
  set total [sta::total_negative_slack -corner $corner -max]
  puts [format "%s: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" $corner $setup $total $hold]
  report_checks -corner $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
  report_checks -corner $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
}
report_clock_skew >> $report
