set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

source $::env(PLATFORM_TCL)
read_db $::env(CHECK_ODB)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# a bad input for this check, from tests/cases
set extra_sdc {}
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  switch [file extension $::env(CHECK_CASE)] {
    .sdc { set extra_sdc $::env(CHECK_CASE) }
    default { source $::env(CHECK_CASE) }
  }
}

# macros: placed, inside the core, R0 or MY, on the site and row grid, apart from each other
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is in orientation [$inst getOrient]"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    fail "macro $name is off the site and row grid at ([$box xMin] [$box yMin])"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "macros checked: [llength $macros]"

# supplies: every supply pin on a net of its kind, and each grid joined to itself, the macros
# and the taps; cells are not on their rows until detailed placement
set supply_pins 0
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "supply pins checked: $supply_pins"
if {[llength $open_pins] > 0} {
  fail "[llength $open_pins] supply pins not on a supply net of their kind, among them [lrange $open_pins 0 9]"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "supply net $net is missing"
  } elseif {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "supply net $net: $message"
  }
}

# constraints: each mode's SDC read afresh; a search that matches nothing is a failure
namespace eval check {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::check::$command
  proc ::$command args [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::check::COMMAND {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      fail "COMMAND $args matches nothing in [info script]"
    }
    return $found
  }]
}

set mode $::env(CHECK_MODE)
puts "mode $mode"
foreach sdc [concat $::env(PROJECT_DIR)/constraints/llc_slice_$mode.sdc $extra_sdc] {
  if {[catch {read_sdc $sdc} message]} {
    fail "$sdc: $message"
  }
}

# every endpoint is constrained. OpenSTA passes no edge through a clock gate whose test enable
# is held high, so in shift the registers behind a gate, and the inputs that only they launch
# into, are counted apart.
set gated {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  foreach driver [[$clock getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      dict set gated [string map {\\ {}} [$inst getName]] 1
    }
  }
}
proc behind_gate {instance pin} {
  global gated
  if {[dict exists $gated $instance]} {
    return 1
  }
  # an input, or an output port, that only gated registers launch into
  if {$instance eq ""} {
    set starts [get_fanin -to [get_ports $pin] -startpoints_only -flat]
  } else {
    set starts [get_fanin -to [sta::find_pin $instance/$pin] -startpoints_only -flat]
  }
  if {[llength $starts] == 0} {
    return 0
  }
  foreach start $starts {
    set name [get_full_name $start]
    if {![dict exists $gated [string range $name 0 [expr {[string last / $name] - 1}]]]} {
      return 0
    }
  }
  return 1
}

# the asynchronous reset is bounded by set_max_delay and has no input delay
package require json
set design_file [open $::env(PROJECT_DIR)/design.json]
set design [json::json2dict [read $design_file]]
close $design_file
set asynchronous {}
if {![dict get $design reset sync]} {
  lappend asynchronous [dict get $design reset port]
}

sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
set sections {}
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> what]} {
    set section $what
    dict set sections $section {}
  } elseif {[regexp {^\s+(\S+)$} $line -> item] && [info exists section]} {
    dict lappend sections $section $item
  } elseif {[string trim $line] ne ""} {
    fail "$mode: check_setup line not understood: $line"
  }
}
dict for {what items} $sections {
  set behind 0
  set listed 0
  foreach item $items {
    if {[string match "*unconstrained endpoint*" $what] && $mode eq "shift"
        && [regexp {^(.*)/([^/]+)$} $item -> instance pin] && [behind_gate $instance $pin]} {
      incr behind
    } elseif {[string match "*unconstrained endpoint*" $what] && $mode eq "shift"
        && [llength [get_ports -quiet $item]] == 1 && [behind_gate "" $item]} {
      incr behind
    } elseif {[string match "*missing set_input_delay*" $what] && $item in $asynchronous} {
      puts "note: $mode: $item is asynchronous and bounded by set_max_delay"
    } elseif {[incr listed] <= 20} {
      puts "  $item"
    }
  }
  if {$listed > 0} {
    fail "$mode: $listed $what"
  }
  if {$behind > 0} {
    puts "note: $mode: $behind $what lie behind clock gates held open by scan_en, which OpenSTA does not time"
  }
}

if {$failures > 0} {
  puts "flow check: $failures failures"
  exit 1
}
puts "flow check: clean"
