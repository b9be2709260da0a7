set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}
proc stop {message} {
  fail $message
  puts "handoff check: not measured"
  exit 1
}

# inputs
foreach name {CHECK_STEP HANDOFF_CORNER HANDOFF_DIR HANDOFF_SDC TECH_LEF SC_LEF ADDITIONAL_LIBS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set step $::env(CHECK_STEP)
set corner $::env(HANDOFF_CORNER)
set directory $::env(HANDOFF_DIR)
set table $directory/work/flat_$corner.tsv
set asynchronous {}
if {[info exists ::env(HANDOFF_ASYNC)]} {
  set asynchronous $::env(HANDOFF_ASYNC)
}
switch $corner {
  SS { set kit_variable WC_NLDM_LIB_FILES }
  FF { set kit_variable BC_NLDM_LIB_FILES }
  default { stop "corner $corner is neither SS nor FF" }
}
if {![info exists ::env($kit_variable)] || [llength $::env($kit_variable)] == 0} {
  stop "no Liberty files for $corner ($kit_variable is empty)"
}
switch $step {
  flat {
    set libraries [concat $::env($kit_variable) $::env(ADDITIONAL_LIBS)]
    set needed [list $directory/llc_slice.v $directory/llc_slice_$corner.spef]
  }
  model {
    if {![info exists ::env(HANDOFF_LIB)]} {
      stop "HANDOFF_LIB is not set"
    }
    set model $::env(HANDOFF_LIB)
    set libraries $::env($kit_variable)
    set needed [list $directory/llc_slice.lef $model $table]
  }
  default { stop "step $step is neither flat nor model" }
}
foreach file [concat $::env(HANDOFF_SDC) $::env(TECH_LEF) $libraries $needed] {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}

# each port's setup and hold, or its clock-to-output, in ps from the clock edge at the clk port;
# "none" where no path is timed
proc measure {} {
  set period [get_property [get_clocks clk] period]
  set figures {}
  foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    set direction [get_property $port direction]
    set values {}
    foreach side {max min} {
      foreach edge {rise fall} {
        set slack [get_property $port slack_${side}_$edge]
        # a port that starts or ends no timed path can read a slack of zero
        if {$slack == 0.0} {
          set end [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
          if {![llength [find_timing_paths $end $port -path_delay $side]]} {
            set slack INF
          }
        }
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          lappend values none
        } elseif {$side eq "max"} {
          lappend values [expr {$period - $slack}]
        } elseif {$direction eq "input"} {
          lappend values [expr {-$slack}]
        } else {
          lappend values $slack
        }
      }
    }
    dict set figures $name [list $direction {*}$values]
  }
  return $figures
}

# the signed-off constraints, with the clock edge at the clk port and zero port delays
proc constrain {} {
  read_sdc $::env(HANDOFF_SDC)
  if {[llength [get_clocks -quiet clk]] != 1} {
    stop "the constraints define no clock clk"
  }
  set_propagated_clock [all_clocks]
  # write_timing_model sets the session's derates aside, so the model carries none
  unset_timing_derate
  # uncertainty is the integrator's to add, so the figures are the model's own
  set_clock_uncertainty 0 [get_clocks clk]
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  set_output_delay 0 -clock clk [all_outputs]
}

source $::env(PLATFORM_TCL)
read_lef $::env(TECH_LEF)

if {$step eq "flat"} {
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $directory/llc_slice.v
  link_design llc_slice
  constrain
  read_spef $directory/llc_slice_$corner.spef

  # every loaded net annotated; dummy clock loads and unread inputs drive no wire
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    stop "annotation report not understood"
  }
  set bare {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set driver [string trim $line]
    if {$driver eq "" || [string match "Found *" $driver]} continue
    set pin [sta::find_pin $driver]
    if {$pin eq "NULL"} {
      set pin [get_ports -quiet $driver]
    }
    if {$pin eq "NULL" || $pin eq ""} {
      stop "annotation report line not understood: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
      lappend bare $driver
    }
  }
  if {[llength $bare]} {
    fail "[llength $bare] loaded nets have no parasitics in llc_slice_$corner.spef, first [lindex $bare 0]"
  }

  set figures [measure]
  set output [open $table.new w]
  puts $output "# generated by scripts/check_handoff.tcl: llc_slice.v with llc_slice_$corner.spef, no derates"
  puts $output "# port direction setup_or_late_rise setup_or_late_fall hold_or_early_rise hold_or_early_fall"
  dict for {name values} $figures {
    puts $output "$name [join $values { }]"
  }
  close $output
  if {$failures} {
    exit 1
  }
  file rename -force $table.new $table
  puts "handoff check, flat $corner: [dict size $figures] ports measured"
  exit 0
}

# the abstract read back
read_lef $directory/llc_slice.lef
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster llc_slice]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  stop "llc_slice.lef has no macro llc_slice"
}
if {![$master isBlock]} {
  fail "llc_slice.lef: llc_slice is not CLASS BLOCK"
}
set width [$master getWidth]
set height [$master getHeight]
set lef_pins {}
set pin_shapes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use [$mterm getSigType]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      dict set layers $layer 1
      if {$use in {POWER GROUND}} continue
      lappend pin_shapes [list $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
        fail "llc_slice.lef: pin $name has a shape off the edges"
      }
    }
  }
  if {$use in {POWER GROUND}} {
    foreach layer {M8 M9} {
      if {![dict exists $layers $layer]} {
        fail "llc_slice.lef: supply pin $name has no shape on $layer"
      }
    }
    dict set supplies $use $name
    continue
  }
  if {![dict size $layers]} {
    fail "llc_slice.lef: pin $name has no shape"
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
}
foreach use {POWER GROUND} {
  if {![info exists supplies] || ![dict exists $supplies $use]} {
    fail "llc_slice.lef: no $use pin"
  }
}
set obstructed {}
set obstructions {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict set obstructed $layer 1
  dict lappend obstructions $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[lsort [dict keys $obstructed]] ne {M1 M2 M3 M4 M5 M6 M7}} {
  fail "llc_slice.lef: obstructions on [lsort [dict keys $obstructed]], not on M1 to M7"
}
foreach shape $pin_shapes {
  lassign $shape name layer x0 y0 x1 y1
  if {![dict exists $obstructions $layer]} continue
  foreach box [dict get $obstructions $layer] {
    lassign $box ox0 oy0 ox1 oy1
    if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
      fail "llc_slice.lef: pin $name lies under an obstruction on $layer"
      break
    }
  }
}

# the model read back, and a wrapper of one instance linked against it and the abstract
foreach library $libraries {
  read_liberty $library
}
read_liberty $model
set cell [sta::find_liberty_cell llc_slice]
if {$cell eq "NULL" || $cell eq ""} {
  stop "[file tail $model] has no cell llc_slice"
}
set declarations {}
set connections {}
set model_pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set direction [get_property $port direction]
  if {[$port is_pwr_gnd] || ([info exists supplies] && [$port name] in [dict values $supplies])} {
    dict set model_supplies [$port name] 1
    continue
  }
  if {[$port is_bus]} {
    regexp {^([^\[]+)(\[\d+:\d+\])$} [$port bus_name] -> name range
    lappend declarations "  $direction $range $name;"
    set members [$port member_iterator]
    while {[$members has_next]} {
      dict set model_pins [[$members next] name] $direction
    }
    $members finish
  } else {
    set name [$port name]
    lappend declarations "  $direction $name;"
    dict set model_pins $name $direction
  }
  lappend connections ".$name\($name\)"
}
$ports finish
if {[info exists supplies]} {
  foreach name [dict values $supplies] {
    if {![info exists model_supplies] || ![dict exists $model_supplies $name]} {
      fail "supply $name is in llc_slice.lef but not in [file tail $model]"
    }
  }
}
foreach name [lsort [dict keys $lef_pins]] {
  if {![dict exists $model_pins $name]} {
    fail "pin $name is in llc_slice.lef but not in [file tail $model]"
  } elseif {[dict get $model_pins $name] ne [dict get $lef_pins $name]} {
    fail "pin $name is [dict get $lef_pins $name] in llc_slice.lef but [dict get $model_pins $name] in [file tail $model]"
  }
}
foreach name [lsort [dict keys $model_pins]] {
  if {![dict exists $lef_pins $name]} {
    fail "pin $name is in [file tail $model] but not in llc_slice.lef"
  }
}

set wrapper $directory/work/wrapper_$corner.v
set output [open $wrapper w]
puts $output "// generated by scripts/check_handoff.tcl"
puts $output "module llc_slice_wrapper ([join [lmap line $declarations {lindex [split [string trimright $line {;}]] end}] {, }]);"
puts $output [join $declarations "\n"]
puts $output "  llc_slice u_slice ([join $connections {, }]);"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design llc_slice_wrapper
constrain

# the flat figures
set flat {}
set source [open $table]
while {[gets $source line] >= 0} {
  if {[string match "#*" $line]} continue
  dict set flat [lindex $line 0] [lrange $line 1 end]
}
close $source
set model_figures [measure]

proc rounded {value} {
  if {$value eq "none"} {
    return none
  }
  return [format %.1f $value]
}

# compared within 5% or 5 ps
set tolerance_ps 5.0
set tolerance_share 0.05
set quantities {
  input {setup setup_rise 1 setup setup_fall 2 hold hold_rise 3 hold hold_fall 4}
  output {clock_to_output late_rise 1 clock_to_output late_fall 2 early early_rise 3 early early_fall 4}
}
set summary {}
set compare [open $directory/work/compare_$corner.tsv w]
puts $compare "# generated by scripts/check_handoff.tcl: port figure flat model difference, ps"
foreach name [lsort -dictionary [dict keys $flat]] {
  if {![dict exists $model_figures $name]} {
    fail "$name: port of the flat netlist missing from the model"
    continue
  }
  set flat_values [dict get $flat $name]
  set model_values [dict get $model_figures $name]
  set direction [lindex $flat_values 0]
  foreach {group figure index} [dict get $quantities $direction] {
    set flat_value [lindex $flat_values $index]
    set model_value [lindex $model_values $index]
    puts $compare "$name $figure $flat_value $model_value [expr {$flat_value ne "none" && $model_value ne "none" ? $model_value - $flat_value : "none"}]"
    if {$flat_value eq "none" && $model_value eq "none"} continue
    if {$name in $asynchronous} {
      dict lappend asynchronous_figures $name "$figure [rounded $flat_value]/[rounded $model_value]"
      continue
    }
    if {$flat_value eq "none"} {
      fail "$name: $figure is timed in the model ([rounded $model_value] ps) but not in the flat netlist"
      continue
    }
    if {$model_value eq "none"} {
      fail "$name: $figure is timed in the flat netlist ([rounded $flat_value] ps) but has no arc in the model"
      continue
    }
    set difference [expr {$model_value - $flat_value}]
    set allowed [expr {max($tolerance_ps, $tolerance_share * abs($flat_value))}]
    # the worst is the latest, or for the earliest output the earliest
    set sign [expr {$group eq "early" ? -1 : 1}]
    if {![dict exists $summary $group]} {
      dict set summary $group [list 0 [expr {-$sign * 1e9}] "" [expr {-$sign * 1e9}] "" 0.0 ""]
    }
    lassign [dict get $summary $group] count flat_worst flat_port model_worst model_port largest largest_port
    incr count
    if {$sign * $flat_value > $sign * $flat_worst} {
      set flat_worst $flat_value
      set flat_port "$name $figure"
    }
    if {$sign * $model_value > $sign * $model_worst} {
      set model_worst $model_value
      set model_port "$name $figure"
    }
    if {abs($difference) > abs($largest)} {
      set largest $difference
      set largest_port "$name $figure"
    }
    dict set summary $group [list $count $flat_worst $flat_port $model_worst $model_port $largest $largest_port]
    # the model has one clock-to-output table for both paths, the latest, so the earliest is only shown
    if {$group ne "early" && abs($difference) > $allowed} {
      fail [format "%s: %s %.1f ps in the model, %.1f ps flat (%+.1f ps)" $name $figure $model_value $flat_value $difference]
    }
  }
}
close $compare

puts ""
puts "handoff check, $corner: [file tail $model] against llc_slice.v with llc_slice_$corner.spef, no derates"
puts [format "%-24s %6s %10s %10s %12s  %s" figure arcs "flat, ps" "model, ps" "difference" "largest at"]
foreach group {setup hold clock_to_output early} {
  if {![dict exists $summary $group]} {
    fail "no $group figure compared"
    continue
  }
  lassign [dict get $summary $group] count flat_worst flat_port model_worst model_port largest largest_port
  set label [dict get {setup "input setup" hold "input hold" clock_to_output "clock to output" early "earliest output, shown"} $group]
  puts [format "%-24s %6d %10.1f %10.1f %+12.1f  %s" $label $count $flat_worst $model_worst $largest $largest_port]
}
if {[info exists asynchronous_figures]} {
  dict for {name texts} $asynchronous_figures {
    puts "not compared: $name, an asynchronous input bounded by set_max_delay, which the model holds as a setup arc against the clock (flat/model, ps: [join $texts {, }])"
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "abstract: [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um, [dict size $lef_pins] signal pins, obstructions on [lsort [dict keys $obstructed]]"
if {$failures} {
  puts "handoff check, $corner: $failures failures"
  exit 1
}
puts "handoff check, $corner: passed"
