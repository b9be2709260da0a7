set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}
proc stop {message} {
  fail $message
  puts "clock pins: no table written"
  exit 1
}

# inputs
foreach name {CLOCK_PINS_ODB CLOCK_PINS_SPEF CLOCK_PINS_SDC CLOCK_PINS_CORNER CLOCK_PINS_MODE CLOCK_PINS_COUNT
    CLOCK_PINS_TABLE ADDITIONAL_LIBS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(CLOCK_PINS_CORNER)
set mode $::env(CLOCK_PINS_MODE)
set spef $::env(CLOCK_PINS_SPEF)
set sdc $::env(CLOCK_PINS_SDC)

# the macros have one typical view; the fast corner reads the flow's copies under their own names
switch $corner {
  SS {
    set kit_variable WC_NLDM_LIB_FILES
    set macro_libraries $::env(ADDITIONAL_LIBS)
  }
  FF {
    set kit_variable BC_NLDM_LIB_FILES
    if {![info exists ::env(CLOCK_PINS_FAST_LIBS)] || [llength $::env(CLOCK_PINS_FAST_LIBS)] == 0} {
      stop "CLOCK_PINS_FAST_LIBS is not set"
    }
    set macro_libraries $::env(CLOCK_PINS_FAST_LIBS)
  }
  default {
    stop "corner $corner is neither SS nor FF"
  }
}
if {![info exists ::env($kit_variable)] || [llength $::env($kit_variable)] == 0} {
  stop "no Liberty files for $corner ($kit_variable is empty)"
}
set libraries [concat $::env($kit_variable) $macro_libraries]
foreach file [concat $::env(CLOCK_PINS_ODB) $spef $sdc $libraries] {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}

# design
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CLOCK_PINS_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(CLOCK_PINS_ODB) holds no block"
}
read_spef $spef
set ::clock_tree_built 1
foreach file $sdc {
  read_sdc $file
}

# a bad input, from tests/cases
if {[info exists ::env(CLOCK_PINS_CASE)] && $::env(CLOCK_PINS_CASE) ne ""} {
  source $::env(CLOCK_PINS_CASE)
}

# every loaded net of the clock network annotated
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [string map {\\ {}} [$net getName]] 1
}
if {[dict size $clock_nets] == 0} {
  stop "no clock network found"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ } $line] || [string trim $line] eq ""} continue
  set pin [sta::find_pin [string trim $line]]
  if {$pin eq "NULL" || [$pin net] eq "NULL"} continue
  set name [get_full_name [$pin net]]
  if {![dict exists $clock_nets $name]} continue
  set db_net [$block findNet $name]
  if {$db_net ne "NULL" && [llength [$db_net getITerms]] + [llength [$db_net getBTerms]] < 2} continue
  lappend bare $name
}
if {[llength $bare] > 0} {
  stop "[llength $bare] clock nets have no parasitics in [file tail $spef], among them [lrange $bare 0 4]"
}

# late arrival of the rising clk edge, propagated, in ps
sta::find_timing_cmd 1
proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    # tag: index, scene, transition, clock, clock edge, then (clock prop) or (clock ideal)
    set tag [$path tag]
    if {[lindex $tag 3] eq "clk" && [lindex $tag 4] eq "^" && [string match "*(clock prop)*" $tag]} {
      set value [expr {[$path arrival] * 1e12}]
      if {$arrival eq "" || $value > $arrival} {
        set arrival $value
      }
    }
  }
  $paths finish
  return $arrival
}
set source [rise_arrival [sta::get_port_pin [get_ports clk]]]
if {$source eq ""} {
  stop "no propagated rising clk edge at the clk port"
}

# register clock pins by instance, macros left out
proc is_macro {instance} {
  return [[[sta::sta_to_db_inst $instance] getMaster] isBlock]
}
set register_clock {}
foreach pin [all_registers -clock_pins] {
  if {[is_macro [$pin instance]]} continue
  dict set register_clock [get_full_name [$pin instance]] $pin
}

# instance names as written in the netlist, without escapes and the synthesis cell suffix
proc display {name} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} name
  return $name
}

# the launching or capturing group of one macro clock pin: {count earliest latest others unclocked},
# where earliest and latest are {insertion flop} and others counts the pins of each end that is no flop
proc group {ends} {
  global register_clock source
  set flops {}
  set others {}
  foreach end $ends {
    if {[$end is_top_level_port]} {
      dict incr others [display [get_full_name $end]]
      continue
    }
    set instance [get_full_name [$end instance]]
    if {[dict exists $register_clock $instance]} {
      dict set flops $instance 1
    } else {
      dict incr others [display $instance]
    }
  }
  set earliest ""
  set latest ""
  set unclocked {}
  foreach flop [dict keys $flops] {
    set arrival [rise_arrival [dict get $register_clock $flop]]
    if {$arrival eq ""} {
      lappend unclocked $flop
      continue
    }
    set insertion [expr {$arrival - $source}]
    if {$earliest eq "" || $insertion < [lindex $earliest 0]} {
      set earliest [list $insertion [display $flop]]
    }
    if {$latest eq "" || $insertion > [lindex $latest 0]} {
      set latest [list $insertion [display $flop]]
    }
  }
  return [list [dict size $flops] $earliest $latest $others $unclocked]
}

# macro clock pins, by the Liberty view of every macro in the database
set rows {}
set pin_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set instance [sta::find_instance [$inst getName]]
  if {$instance eq "NULL"} {
    fail "macro $name is not in the timing netlist"
    continue
  }
  set clock_pins [get_pins -quiet -of_objects $instance -filter "is_clock==1"]
  if {[llength $clock_pins] == 0} {
    fail "macro $name ([[$inst getMaster] getName]) has no clock pin in its Liberty view"
    continue
  }
  foreach clock_pin $clock_pins {
    incr pin_count
    set pin_name [display [get_full_name $clock_pin]]
    set arrival [rise_arrival $clock_pin]
    if {$arrival eq ""} {
      fail "$pin_name has no propagated rising clk edge"
      continue
    }
    set insertion [expr {$arrival - $source}]

    # inputs checked against this clock pin, outputs launched by it
    set inputs {}
    set outputs {}
    set edges [[lindex [$clock_pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      switch [$edge role] {
        setup - hold {
          dict set inputs [get_full_name [$edge to_pin]] [$edge to_pin]
        }
        "Reg Clk to Q" {
          dict set outputs [get_full_name [$edge to_pin]] [$edge to_pin]
        }
      }
    }
    $edges finish

    set launch {0 {} {} {} {}}
    if {[dict size $inputs] > 0} {
      set launch [group [get_fanin -to [dict values $inputs] -flat -startpoints_only -trace_arcs enabled]]
    }
    set capture {0 {} {} {} {}}
    if {[dict size $outputs] > 0} {
      set capture [group [get_fanout -from [dict values $outputs] -flat -endpoints_only -trace_arcs enabled]]
    }
    # one side may be empty (the register file's write clock launches no output), not both
    if {[dict size $inputs] + [dict size $outputs] == 0} {
      fail "$pin_name checks no input and launches no output"
    }
    foreach {role pins result} [list launching $inputs $launch capturing $outputs $capture] {
      if {[dict size $pins] > 0 && [lindex $result 0] == 0} {
        fail "$pin_name has no $role flops"
      }
      if {[llength [lindex $result 4]] > 0} {
        fail "$pin_name: [llength [lindex $result 4]] $role flops have no clock arrival, among them [lrange [lindex $result 4] 0 2]"
      }
    }
    lappend rows [list $name [get_name $clock_pin] [[$inst getMaster] getName] $insertion \
      [dict size $inputs] $launch [dict size $outputs] $capture]
  }
}
if {$pin_count != $::env(CLOCK_PINS_COUNT)} {
  fail "$pin_count macro clock pins found, $::env(CLOCK_PINS_COUNT) expected"
}
if {$failures > 0} {
  puts "clock pins, $mode $corner: $failures failures, no table written"
  exit 1
}

# log
set rows [lsort -dictionary -index 0 [lsort -index 1 $rows]]
puts ""
puts "clock pins, mode $mode, corner $corner, parasitics [file tail $spef], late arrivals from the clk port"
set widest {0 {} {}}
foreach row $rows {
  lassign $row name pin master insertion input_count launch output_count capture
  puts [format "%-34s %-4s %7.1f ps" $name $pin $insertion]
  foreach {role count result} [list launch $input_count $launch capture $output_count $capture] {
    lassign $result flops earliest latest others
    if {$flops == 0} {
      puts [format "  %-7s %4d pins, no flops" $role $count]
      continue
    }
    puts [format "  %-7s %4d pins %5d flops %7.1f to %7.1f ps (%s to %s)" \
      $role $count $flops [lindex $earliest 0] [lindex $latest 0] [lindex $earliest 1] [lindex $latest 1]]
    dict for {end pins} $others {
      puts "          also $pins pins of $end"
    }
    foreach end [list $earliest $latest] {
      set offset [expr {$insertion - [lindex $end 0]}]
      if {abs($offset) > abs([lindex $widest 0])} {
        set widest [list $offset $name/$pin [lindex $end 1]]
      }
    }
  }
}
puts [format "largest offset %.1f ps, %s against %s" {*}$widest]

# table
proc cell {value} {
  return [format %.1f $value]
}
set header {Macro Pin Insertion "Launching flops" Earliest Latest Offset "Capturing flops" Earliest Latest Offset}
set units {{} {} (ps) {} (ps) (ps) (ps) {} (ps) (ps) (ps)}
set body {}
foreach row $rows {
  lassign $row name pin master insertion input_count launch output_count capture
  set line [list "``$name``" "``$pin``" [cell $insertion]]
  foreach result [list $launch $capture] {
    lassign $result flops earliest latest
    if {$flops == 0} {
      lappend line - - - -
      continue
    }
    set early [lindex $earliest 0]
    set late [lindex $latest 0]
    lappend line [format %d $flops] [cell $early] [cell $late] \
      "[cell [expr {$insertion - $late}]] to [cell [expr {$insertion - $early}]]"
  }
  lappend body $line
}
set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
  set width [string length [lindex $header $column]]
  foreach line $body {
    set width [expr {max($width, [string length [lindex $line $column]])}]
  }
  lappend widths $width
}
proc table_line {widths cells} {
  set text {}
  foreach width $widths value $cells {
    lappend text [format "%-${width}s" $value]
  }
  return [string trimright [join $text " "]]
}
set rule [table_line $widths [lmap width $widths {string repeat = $width}]]
switch $corner {
  SS { set title "Slow corner (SS, 0.63 V, 100 C)" }
  FF { set title "Fast corner (FF, 0.77 V, 0 C)" }
}
set output [open $::env(CLOCK_PINS_TABLE) w]
puts $output ".. table:: $title, mode ``$mode``"
puts $output ""
foreach line [list $rule [table_line $widths $header] [table_line $widths $units] $rule] {
  puts $output "   $line"
}
foreach line $body {
  puts $output "   [table_line $widths $line]"
}
puts $output "   $rule"
puts $output ""
puts $output [format "At %s the largest offset is %s ps, at ``%s`` against ``%s``." \
  $corner [cell [lindex $widest 0]] [lindex $widest 1] [lindex $widest 2]]
foreach row $rows {
  lassign $row name pin master insertion input_count launch output_count capture
  foreach {side result} [list "the inputs of ``$name/$pin`` are driven from" $launch \
      "the outputs of ``$name/$pin`` reach" $capture] {
    set ends [lmap {end pins} [lindex $result 3] {format "%d pins of ``%s``" $pins $end}]
    if {[llength $ends] > 0} {
      puts $output ""
      puts $output "Besides flops, $side [join $ends {, }]."
    }
  }
}
close $output
puts "clock pins, $mode $corner: [llength $rows] pins, written to $::env(CLOCK_PINS_TABLE)"
