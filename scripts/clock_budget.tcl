set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}
proc stop {message} {
  fail $message
  puts "clock budget: not measured"
  exit 1
}

# the specification's limits, in ps
set insertion_limit 350.0
set skew_limit 80.0

# inputs
foreach name {CHECK_ODB CHECK_MODE CHECK_CORNER PROJECT_DIR ADDITIONAL_LIBS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc $::env(PROJECT_DIR)/constraints/llc_slice_$mode.sdc
switch $corner {
  slow { set kit_variable WC_NLDM_LIB_FILES }
  fast { set kit_variable BC_NLDM_LIB_FILES }
  default { stop "corner $corner is neither slow nor fast" }
}
if {![info exists ::env($kit_variable)] || [llength $::env($kit_variable)] == 0} {
  stop "no Liberty files for the $corner corner ($kit_variable is empty)"
}
set libraries [concat $::env($kit_variable) $::env(ADDITIONAL_LIBS)]
foreach file [concat $::env(CHECK_ODB) $sdc $libraries] {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}

# parasitics: the extracted SPEF, or a placement estimate asked for by name
set spef ""
if {[info exists ::env(CHECK_SPEF)]} {
  set spef [string trim $::env(CHECK_SPEF)]
}
set estimate ""
if {[info exists ::env(CHECK_ESTIMATE)]} {
  set estimate [string trim $::env(CHECK_ESTIMATE)]
}
if {$spef ne ""} {
  if {![file readable $spef]} {
    stop "$spef is missing"
  }
  set parasitics "from [file tail $spef]"
} elseif {$estimate eq "placement"} {
  set parasitics "PLACEMENT ESTIMATE, not the final check"
} else {
  stop "no SPEF given (CHECK_SPEF), and no estimate asked for"
}

# design, one corner a session
source $::env(PLATFORM_TCL)
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(CHECK_ODB) holds no block"
}
set ::clock_tree_built 1
read_sdc $sdc

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which leaves every gated
# register without a clock in shift. scan_en reaches only SE pins, off the clock path, so its
# case analysis is lifted here and the gates pass the clock as in silicon.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

if {$spef ne ""} {
  read_spef -corner $corner $spef

  # every net of the clock network annotated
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
  set unloaded {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ } $line] || [string trim $line] eq ""} continue
    set driver [string trim $line]
    set pin [sta::find_pin $driver]
    if {$pin eq "NULL"} {
      fail "annotation report line not understood: $line"
      continue
    }
    # a port's pin has no net in the timing graph, so the database gives it
    set net [$pin net]
    if {$net ne "NULL"} {
      set name [get_full_name $net]
    } elseif {[$block findBTerm $driver] ne "NULL" && [[$block findBTerm $driver] getNet] ne "NULL"} {
      set name [string map {\\ {}} [[[$block findBTerm $driver] getNet] getName]]
    } else {
      set name ""
    }
    if {![dict exists $clock_nets $name]} continue
    # a clock net with no load (a tap buffer that no register chose) has no wire to extract
    set db_net [$block findNet $name]
    if {$db_net ne "NULL" && [llength [$db_net getITerms]] + [llength [$db_net getBTerms]] < 2} {
      lappend unloaded $driver
      continue
    }
    lappend bare $driver
  }
  if {[llength $unloaded] > 0} {
    puts "note: [llength $unloaded] clock nets drive nothing and have no parasitics: $unloaded"
  }
  if {[llength $bare] > 0} {
    stop "[llength $bare] clock nets have no parasitics in $spef, among them [lrange $bare 0 4]"
  }
}

# a bad input for this check, from tests/cases
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

if {$spef eq ""} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# sinks: flop and latch clock pins, and every clock pin of every macro
proc is_macro {pin} {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![is_macro $pin]} {
    lappend flops $pin
  }
}
set latches {}
foreach pin [all_registers -level_sensitive -clock_pins] {
  if {![is_macro $pin]} {
    lappend latches $pin
  }
}
set macro_pins {}
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  set cell [sta::find_instance [$inst getName]]
  if {$cell eq "NULL"} {
    fail "macro [$inst getName] is not in the timing netlist"
    continue
  }
  set pins [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
  if {[llength $pins] == 0} {
    fail "macro [$inst getName] ([[$inst getMaster] getName]) has no clock pin in its Liberty view"
  }
  lappend macro_pins {*}$pins
}
if {[llength $flops] == 0} {
  stop "no flop clock pins found"
}
if {[llength $macro_pins] == 0} {
  stop "no macro clock pins found"
}

# arrival of the rising clk edge, late, propagated, from the clk port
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
set port [sta::get_port_pin [get_ports clk]]
set source [rise_arrival $port]
if {$source eq ""} {
  stop "no propagated rising clk edge at the clk port"
}
set first ""
set port_net [sta::find_net [[[$block findBTerm clk] getNet] getName]]
if {$port_net ne "NULL"} {
  foreach pin [get_pins -of_objects $port_net -filter "direction==input"] {
    set arrival [rise_arrival $pin]
    if {$arrival ne "" && ($first eq "" || $arrival - $source > $first)} {
      set first [expr {$arrival - $source}]
    }
  }
}
if {$first eq ""} {
  stop "no clocked load on the clk port's net"
}

set unclocked {}
set groups [list flops $flops latches $latches "macro pins" $macro_pins]
set table {}
set earliest ""
set latest ""
foreach {group pins} $groups {
  set low ""
  set high ""
  foreach pin $pins {
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set insertion [expr {$arrival - $source}]
    set name [get_full_name $pin]
    if {$low eq "" || $insertion < [lindex $low 0]} {
      set low [list $insertion $name]
    }
    if {$high eq "" || $insertion > [lindex $high 0]} {
      set high [list $insertion $name]
    }
  }
  lappend table $group [llength $pins] $low $high
  if {$low ne "" && ($earliest eq "" || [lindex $low 0] < [lindex $earliest 0])} {
    set earliest $low
  }
  if {$high ne "" && ($latest eq "" || [lindex $high 0] > [lindex $latest 0])} {
    set latest $high
  }
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] sinks have no propagated rising clk edge, among them [lrange $unclocked 0 4]"
}
if {$latest eq ""} {
  stop "no sink has a clock arrival"
}

# table
set sinks [expr {[llength $flops] + [llength $latches] + [llength $macro_pins]}]
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts ""
puts "clock budget, mode $mode, corner $corner, parasitics $parasitics"
puts "late arrivals of the rising clk edge, counted from the clk port, so no source latency"
puts [format "the SDC's driving cell on clk is kept: its delay lies in the first net, whose load is reached at %.1f ps" $first]
puts [format "%-12s %6s %12s %12s" sinks count "earliest ps" "latest ps"]
foreach {group count low high} $table {
  if {$low eq ""} {
    puts [format "%-12s %6d %12s %12s" $group $count - -]
  } else {
    puts [format "%-12s %6d %12.1f %12.1f" $group $count [lindex $low 0] [lindex $high 0]]
  }
}
puts [format "%-12s %6d %12.1f %12.1f" all $sinks [lindex $earliest 0] [lindex $latest 0]]
puts "macro pins: $macro_count macros, [llength $macro_pins] clock pins; their Liberty is a typical view only, so macro figures are estimates"
puts [format "insertion %6.1f ps (limit %.0f), latest sink   %s" $insertion $insertion_limit [lindex $latest 1]]
puts [format "skew      %6.1f ps (limit %.0f), earliest sink %s" $skew $skew_limit [lindex $earliest 1]]

# port registers: flops on a path from an input port or to an output port, whose spread about their
# mean arrival the port budgets depend on; a figure only, judged by the sign-off's clocks check
set port_pins [dict create]
set flop_names [dict create]
foreach pin $flops {
  dict set flop_names [get_full_name $pin] 1
}
set data_inputs [get_ports -quiet {in_* rsp_credit miss_credit}]
set data_outputs [get_ports -quiet {rsp_valid rsp_header* rsp_data* miss_valid miss_header* miss_data* miss_be* in_credit*}]
if {[llength $data_inputs] == 0 || [llength $data_outputs] == 0} {
  stop "no channel ports found"
}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {[$pin is_top_level_port]} continue
  set inst [$pin instance]
  if {[is_macro $pin]} continue
  foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock==1"] {
    if {[dict exists $flop_names [get_full_name $clock_pin]]} {
      dict set port_pins [get_full_name $clock_pin] $clock_pin
    }
  }
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  if {[$pin is_top_level_port]} continue
  if {[dict exists $flop_names [get_full_name $pin]]} {
    dict set port_pins [get_full_name $pin] $pin
  }
}
if {[dict size $port_pins] == 0} {
  stop "no port registers found"
}
set port_sum 0.0
set port_arrivals {}
dict for {name pin} $port_pins {
  set arrival [rise_arrival $pin]
  if {$arrival eq ""} {
    fail "port register $name has no propagated rising clk edge"
    continue
  }
  lappend port_arrivals [list [expr {$arrival - $source}] $name]
  set port_sum [expr {$port_sum + $arrival - $source}]
}
set port_mean [expr {$port_sum / max(1, [llength $port_arrivals])}]
set port_worst {0.0 none}
foreach entry $port_arrivals {
  set deviation [expr {abs([lindex $entry 0] - $port_mean)}]
  if {$deviation > [lindex $port_worst 0]} {
    set port_worst [list $deviation [lindex $entry 1]]
  }
}
puts [format "port registers: %d, mean arrival %.1f ps, farthest from the mean by %.1f ps, %s" \
  [llength $port_arrivals] $port_mean [lindex $port_worst 0] [lindex $port_worst 1]]

if {$insertion > $insertion_limit} {
  fail [format "$mode $corner: insertion delay %.1f ps at %s is over %.0f ps" $insertion [lindex $latest 1] $insertion_limit]
}
if {$skew > $skew_limit} {
  fail [format "$mode $corner: skew %.1f ps (%s to %s) is over %.0f ps" $skew [lindex $earliest 1] [lindex $latest 1] $skew_limit]
}
if {$failures > 0} {
  puts "clock budget, $mode $corner: $failures failures"
  exit 1
}
puts "clock budget, $mode $corner: clean"
