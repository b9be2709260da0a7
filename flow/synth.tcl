source $::env(SCRIPTS_DIR)/synth.tcl

# cell count by threshold voltage, for the SLVT share
set report [open $::env(REPORTS_DIR)/synth_vt.txt w]
set total [llength [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t_*]] "\n"]]
puts $report "cells $total"
foreach {flavour suffix} {LVT _L RVT _R SLVT _SL} {
  set count [llength [split [string trim [tee -q -s result.string select -list t:*_ASAP7_75t$suffix]] "\n"]]
  puts $report [format "%-4s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report
