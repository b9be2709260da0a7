# a resumed routing stage (flow/route_steps.tcl) that keeps its routes when a step breaks a net.
#
# After each step the router checks that every net's wires reach all its pins, and stops the session with
# DRT-0206 where they do not; nothing is then written, and the stage's hours are lost. On run record r20's
# last stage this happened after step 8 (3 h 13 min into the stage): four nets of the upper clock tree, all
# under the tree's double width and spacing rule (clock_upper, flow/clock_tree.tcl), had pieces cut off
# from their pins. guarded_resume runs resume_detailed_route; when a step stops with DRT-0206 it ends the
# stepping, which writes the routes into the database as they stand, and then removes all wires of every net
# under a non-default rule, so that the next stage's check step routes those nets whole again from their
# guides. It returns the step's failure as -1, the removed nets in ::route_guard_removed and the step that
# the schedule goes on from in ::route_guard_next_step; any other error is passed on. The nets named by the router are not read back from its log: the rule's nets are
# few (the upper tree's), and every broken net of r20 was one of them. A broken net outside the rule
# stops the next stage's check step in the same way and is not hidden.
set ::route_guard_removed {}
# the router's step command counts its calls, so that a stage knows which step broke nets: the first call
# of resume_detailed_route is its check step, the next ones are the steps of the schedule
if {[info commands ::drt::route_guard_step] eq ""} {
  rename ::drt::detailed_route_step_drt ::drt::route_guard_step
  proc ::drt::detailed_route_step_drt {args} {
    incr ::route_guard_calls
    ::drt::route_guard_step {*}$args
  }
}
proc guarded_resume {first_step last_step drc_report} {
  set ::route_guard_calls 0
  if {![catch {resume_detailed_route $first_step $last_step $drc_report} result]} {
    return $result
  }
  if {![string match "*DRT-0206*" $result]} {
    error $result
  }
  # the schedule goes on after the step that broke the nets (after the check step if that broke them)
  set ::route_guard_next_step [expr {$first_step + max($::route_guard_calls - 1, 0)}]
  puts "routing step stopped by the connectivity check: $result (call $::route_guard_calls of the stage;\
    the schedule goes on from step $::route_guard_next_step)"
  drt::step_end
  set ::route_guard_removed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      lappend ::route_guard_removed [$net getName]
    }
  }
  puts "wires removed from [llength $::route_guard_removed] nets under a non-default rule: [join $::route_guard_removed {, }]"
  return -1
}
