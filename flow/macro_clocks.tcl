set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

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

# plain register branches, one for each level buffer
set taps {}
foreach net [$block getNets] {
  if {[regexp {^clock_level_\d+$} [$net getName]]} {
    lappend taps $net
  }
}
if {[llength $taps] == 0} {
  utl::error FLW 940 "no clock taps found; the tree plan did not run"
}

# a macro clock pin loads 25 fF, as much as a leaf of registers, so it gets a buffer of its own.
# that buffer hangs where the nearest plain leaf buffer hangs and stands beside it, so the two
# arrive together and the parent net takes no long branch; the buffer drives the wire to the pin.
set leaves {}
foreach tap $taps {
  foreach net [lindex [branch $tap] 1] {
    set driver [$net getFirstDriverInst]
    lappend leaves [list $driver {*}[centre $driver]]
  }
}
set macro_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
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
      set best [list [lindex $leaf 0] $distance [lindex $leaf 1] [lindex $leaf 2]]
    }
  }
  set parent [[[lindex $best 0] findITerm A] getNet]
  set index $hung
  incr hung
  set buffer [odb::dbInst_create $block $macro_buffer clock_macro_$index]
  $buffer setLocation [expr {round(([lindex $best 2] + 1.0) * $dbu)}] [expr {round([lindex $best 3] * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set output [odb::dbNet_create $block clock_macro_$index]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  puts [format "%s/%s beside %s, %.0f um away" $name $pin_name [[lindex $best 0] getName] [lindex $best 1]]
}
