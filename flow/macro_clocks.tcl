set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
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

# group buffers, the level above the gates and level buffers
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {_group_\d+$} [$inst getName]]} {
    lappend groups [list $inst {*}[centre $inst]]
  }
}
if {[llength $groups] == 0} {
  utl::error FLW 940 "no group buffers found; the tree plan did not run"
}

# a macro clock pin loads 25 fF, as much as a leaf of registers, so it gets a leaf buffer of its own
# just outside the macro edge beside the pin. Nearby pins share a level buffer driven by the nearest
# group buffer, so that a macro pin passes the same stages as a register. Hung on the nearest gate
# instead, two data macros loaded a gate that already drove 8 leaves and arrived 65 ps after the mean.
set macro_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
set pins {}
foreach entry $::macro_clock_pins {
  lassign $entry name pin_name
  set macro [$block findInst $name]
  set iterm [$macro findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set box [$macro getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  set edges [list [list [expr {$x - $left}] [expr {$left - 3.0}] $y] [list [expr {$right - $x}] [expr {$right + 3.0}] $y] \
    [list [expr {$y - $bottom}] $x [expr {$bottom - 3.0}]] [list [expr {$top - $y}] $x [expr {$top + 3.0}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] edge buffer_x buffer_y
  lappend pins [list $iterm $buffer_x $buffer_y]
}

proc clusters {items limit span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $limit && $dx <= $span && $dy <= $span} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$middle - 1}]] $limit $span] \
    [clusters [lrange $sorted $middle end] $limit $span]]
}

proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

set levels 0
set hung 0
foreach cluster [clusters $pins 4 60.0] {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $cluster {
    set sum_x [expr {$sum_x + [lindex $pin 1]}]
    set sum_y [expr {$sum_y + [lindex $pin 2]}]
  }
  set x [expr {$sum_x / [llength $cluster]}]
  set y [expr {$sum_y / [llength $cluster]}]
  set best {}
  foreach group $groups {
    set distance [expr {abs($x - [lindex $group 1]) + abs($y - [lindex $group 2])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list [lindex $group 0] $distance]
    }
  }
  set level [add_buffer clock_macro_level_$levels $macro_buffer $x $y [[[lindex $best 0] findITerm Y] getNet]]
  puts [format "clock_macro_level_%d: %d pins, driven from %s, %.0f um away" $levels [llength $cluster] [[lindex $best 0] getName] [lindex $best 1]]
  incr levels
  foreach pin $cluster {
    lassign $pin iterm buffer_x buffer_y
    set output [add_buffer clock_macro_$hung $macro_buffer $buffer_x $buffer_y $level]
    $iterm connect $output
    incr hung
  }
}
