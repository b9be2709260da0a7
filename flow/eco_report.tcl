# slack lines of the routed-database repair, printed and appended to its report
set ::eco_report [file join $::env(REPORTS_DIR) 5_eco_timing.rpt]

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
