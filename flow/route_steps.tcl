# the detailed router resumed on a routed database, one step at a time (detailed_route -single_step_dr
# and drt::detailed_route_step_drt; the arguments of a step are: window size in global-routing cells,
# window offset, maze iterations inside a window, the worker's costs for violations, for markers and for
# fixed shapes, the markers' decay, the ripup mode and whether the guides are followed).
#
# A second detailed_route on a routed database routes every window again from its first iteration (seen on
# the kit's small example). This one does not: its first step, in ripup mode 3, keeps the routes (wire and vias
# unchanged) and finds the violations, in windows of 28 cells, where 7 cost 2.8 times as long and found the
# same violations; the steps after it, in ripup mode 0, route again only the nets of the windows that hold
# violations, the windows moved by one cell from step to step, and the costs of violations doubled every
# seventh step. The stock router does not print its own later iterations' arguments, so these are the
# project's (run record r18). A stage runs the steps after first_step up to last_step of this one schedule,
# so that stages in a row take the schedule up where the one before left it, each after its own check step.
proc resume_detailed_route {first_step last_step drc_report} {
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1
  set t0 [clock seconds]
  drt::detailed_route_step_drt 28 0 1 8 32 0 0.95 3 false
  set violations [detailed_route_num_drvs]
  puts "resumed routes: $violations violations ([expr {[clock seconds] - $t0}] s)"
  set step $first_step
  while {$violations > 0 && $step < $last_step} {
    set offset [expr {-($step % 7)}]
    set scale [expr {1 << min($step / 7, 4)}]
    set t0 [clock seconds]
    drt::detailed_route_step_drt 7 $offset 8 [expr {8 * $scale}] [expr {32 * $scale}] 0 0.95 0 false
    set violations [detailed_route_num_drvs]
    incr step
    puts "resumed step $step (offset $offset, costs x$scale): $violations violations ([expr {[clock seconds] - $t0}] s)"
  }
  drt::step_end
  return $violations
}
