set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}
proc stop {message} {
  fail $message
  puts "cell share: not measured"
  exit 1
}

# the specification's limits, in percent
set hold_limit 10.0
set slvt_limit 32.0

if {![info exists ::env(CHECK_ODB)] || $::env(CHECK_ODB) eq ""} {
  stop "CHECK_ODB is not set"
}
if {![file readable $::env(CHECK_ODB)]} {
  stop "$::env(CHECK_ODB) is missing"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(CHECK_ODB) holds no block"
}

# a bad input for this check, from tests/cases
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# standard cells leave out taps, fill, decap and antenna diodes: they carry no logic, and fill
# grows with the free area, not with the design
set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
  ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set left_out 0
set hold 0
set hold_area 0.0
set slvt 0
set slvt_area 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in $physical} {
    incr left_out
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]

  # hold buffers: repair_timing -hold names them hold<n>, and flow/eco.tcl's insert_buffer, ahead of the
  # endpoints that the repair leaves, eco_hold_<n>
  if {[regexp {^(hold|eco_hold_)\d+$} [$inst getName]]} {
    incr hold
    set hold_area [expr {$hold_area + $area}]
  }

  # threshold voltage from the library suffix: SL, L or R
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
    lappend unknown "[$inst getName] ([$master getName])"
  } elseif {$flavor eq "SL"} {
    incr slvt
    set slvt_area [expr {$slvt_area + $area}]
  }
}
if {$cells == 0} {
  stop "no standard cells in $::env(CHECK_ODB)"
}
if {[llength $unknown] > 0} {
  fail "[llength $unknown] standard cells have no known threshold voltage, among them [lrange $unknown 0 4]"
}

set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
puts ""
puts "cell share, [file tail $::env(CHECK_ODB)]"
puts [format "%-15s %8s %12s %8s %8s" cells count "area um2" share limit]
puts [format "%-15s %8d %12.1f %8s %8s" standard $cells $cell_area - -]
puts [format "%-15s %8d %12.1f %7.2f%% %7s" "hold buffers" $hold $hold_area $hold_share "<[format %.0f $hold_limit]%"]
puts [format "%-15s %8d %12.1f %7.2f%% %7s" SLVT $slvt $slvt_area $slvt_share "[format %.0f $slvt_limit]%"]
puts "hold buffers are counted by area, SLVT by cell count ([format %.2f [expr {100.0 * $slvt_area / $cell_area}]]% by area)"
puts "left out as physical only (tap, fill, decap, antenna): $left_out"

if {$hold_share >= $hold_limit} {
  fail [format "hold buffers take %.2f%% of the standard-cell area, not under %.0f%%" $hold_share $hold_limit]
}
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT cells are %.2f%% of the standard cells, over %.0f%%" $slvt_share $slvt_limit]
}
if {$failures > 0} {
  puts "cell share: $failures failures"
  exit 1
}
puts "cell share: clean"
