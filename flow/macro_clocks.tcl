set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::clock_delay_buffer BUFx2_ASAP7_75t_R

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# clock pins and leaf nets below a net, through buffers only
proc branch {net} {
  set pins {}
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        # dummy loads of the tree builder drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {![is_gate $inst]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return [list $pins $leaves]
}

# the macro clock pins that the tree plan held back, or in a new session every unconnected one
if {![info exists ::macro_clock_pins]} {
  set ::macro_clock_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
  }
}

# plain register branches, one for each flop tap
set taps {}
foreach net [$block getNets] {
  if {[regexp {^clock_tap_\d+$} [$net getName]]} {
    lappend taps $net
  }
}
if {[llength $taps] == 0} {
  utl::error FLW 940 "no clock taps found; the tree plan did not run"
}

# a macro clock pin loads 25 fF, as much as a leaf of registers, so it gets a buffer of its own.
# that buffer hangs where the nearest plain leaf buffer hangs, so the two arrive together.
set leaves {}
foreach tap $taps {
  foreach net [lindex [branch $tap] 1] {
    set driver [$net getFirstDriverInst]
    lappend leaves [list $driver {*}[centre $driver]]
  }
}
set macro_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set hung 0
foreach entry $::macro_clock_pins {
  lassign $entry name pin_name
  set iterm [[$block findInst $name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set best {}
  foreach leaf $leaves {
    set distance [expr {abs($x - [lindex $leaf 1]) + abs($y - [lindex $leaf 2])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list [lindex $leaf 0] $distance]
    }
  }
  set parent [[[lindex $best 0] findITerm A] getNet]
  set index $hung
  incr hung
  set buffer [odb::dbInst_create $block $macro_buffer clock_macro_$index]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set output [odb::dbNet_create $block clock_macro_$index]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  puts [format "%s/%s beside %s, %.0f um away" $name $pin_name [[lindex $best 0] getName] [lindex $best 1]]
}

# balance by delay buffers until the mean arrival of every group meets that of the latest group.
# the first round counts a buffer long, so that no group passes the target, and the later rounds
# add what is left at the delay that was measured.
set_propagated_clock [all_clocks]
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# a plain branch is delayed after its tap, a gate ahead of its clock pin
proc delay_chain {kind object count} {
  for {set i 0} {$i < $count} {incr i} {
    if {$kind eq "tap"} {
      set driver [$object getFirstDriverInst]
      insert_buffer -net [$object getName] -buffer_cell $::clock_delay_buffer -buffer_name clock_delay \
        -net_name clock_delay -location [centre $driver]
    } else {
      set pin [get_pins $object]
      insert_buffer -load_pins $pin -buffer_cell $::clock_delay_buffer -buffer_name clock_delay \
        -net_name clock_delay -location [centre [[sta::sta_to_db_pin $pin] getInst]]
    }
  }
}

set groups {}
foreach tap $taps {
  set pins [lindex [branch $tap] 0]
  if {[llength $pins] > 0} {
    lappend groups [list tap $tap $pins]
  }
}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    set pins [lindex [branch [[$inst findITerm GCLK] getNet]] 0]
    if {[llength $pins] > 0} {
      lappend groups [list pin "[$inst getName]/CLK" $pins]
    }
  }
}

proc group_key {object} {
  if {[string match _* $object]} {
    return [$object getName]
  }
  return $object
}

# one buffer's delay is the median over chains of three or more. a single buffer ahead of a gate
# on a long tap wire also shortens that wire, which misleads a chain of its own.
set unit 30.0
set added [dict create]
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set arrivals {}
  foreach group $groups {
    lappend arrivals [mean_arrival [lindex $group 2]]
  }
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}$arrivals]
  }
  set steps {}
  foreach group $groups arrival $arrivals {
    set key [group_key [lindex $group 1]]
    if {[dict exists $added $key]} {
      lassign [dict get $added $key] count before
      if {$count >= 3} {
        lappend steps [expr {($arrival - $before) / $count}]
      }
    }
  }
  if {[llength $steps] > 0} {
    set unit [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
  }
  set added [dict create]
  set total 0
  foreach group $groups arrival $arrivals {
    lassign $group kind object
    set count [expr {int(floor(($target - $arrival) / $unit + ($round == 0 ? 0.0 : 0.5)))}]
    if {$count <= 0} continue
    delay_chain $kind $object $count
    dict set added [group_key $object] [list $count $arrival]
    incr total $count
  }
  puts [format "clock balance round %d: target %.1f ps, %.1f ps a buffer, %d delay buffers" $round $target $unit $total]
}

global_connect
estimate_parasitics -placement
