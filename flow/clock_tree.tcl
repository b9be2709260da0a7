set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set ::clock_trunk_buffer [$db findMaster BUFx24_ASAP7_75t_L]
set ::clock_tap_buffer [$db findMaster BUFx12f_ASAP7_75t_L]

# data row from west to east, with the trunk in the gap between its two middle macros
set data {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    set box [$inst getBBox]
    lappend data [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
set data [lsort -real -index 0 $data]
if {[llength $data] != 16} {
  utl::error FLW 930 "found [llength $data] data macros, expected 16"
}
set trunk_x [expr {([lindex $data 7 1] + [lindex $data 8 0]) / 2}]
set ::clock_data_bottom [lindex $data 0 2]
set data_bottom $::clock_data_bottom
set data_top [lindex $data 0 3]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set tag_top $data_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set tag_top [expr {max($tag_top, double([[$inst getBBox] yMax]) / $dbu)}]
  }
}

# taps stand over the middle of each pair's channel, where the macro clock pins face each other
set columns {}
for {set pair 0} {$pair < 8} {incr pair} {
  lappend columns [expr {([lindex $data [expr {2 * $pair}] 1] + [lindex $data [expr {2 * $pair + 1}] 0]) / 2}]
}

# macro clock pins leave the clock net here and join the register tree once it is built
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# a spine is a node buffer that feeds one buffer for each half, which feeds the taps of that
# half. each tap has one buffer for the plain flops and one for the clock gates, so that each
# kind of branch can be delayed on its own after the tree is built.
proc spine {name input node_x node_y tap_y columns} {
  set node [clock_buffer clock_${name} $::clock_trunk_buffer $node_x $node_y $input]
  set half [expr {[llength $columns] / 2}]
  foreach side {west east} group [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] {
    set middle [expr {([lindex $group 0] + [lindex $group end]) / 2}]
    set feed [clock_buffer clock_${name}_${side} $::clock_trunk_buffer $middle $tap_y $node]
    foreach x $group {
      set index [llength $::clock_taps]
      set flops [clock_buffer clock_tap_${index} $::clock_tap_buffer $x $tap_y $feed]
      set gates [clock_buffer clock_gate_tap_${index} $::clock_tap_buffer [expr {$x + 1.0}] $tap_y $feed]
      lappend ::clock_taps [list $name $x $tap_y $flops $gates]
    }
  }
}

# trunk from the north pin to the compare band, then down the centre gap to the south band
set trunk [clock_buffer clock_trunk $::clock_trunk_buffer $trunk_x [expr {$core_top - 2.0}] $clock_net]
set node_y [expr {$data_top + 4.0}]
set lower [clock_buffer clock_trunk_lower $::clock_trunk_buffer $trunk_x $node_y $trunk]
set south_y [expr {($core_bottom + $data_bottom) / 2}]
set north_y [expr {($tag_top + $core_top) / 2}]
set ::clock_taps {}
spine spine_compare $trunk [expr {$trunk_x - 2.0}] $node_y [expr {$data_top + 3.0}] $columns
spine spine_north $trunk [expr {$trunk_x + 2.0}] $node_y $north_y [list [lindex $columns 1] [lindex $columns 3] [lindex $columns 4] [lindex $columns 6]]
spine spine_south $lower $trunk_x [expr {$south_y + 3.0}] $south_y $columns

create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [list $trunk $lower] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# nearest tap on the same side of the data row
proc nearest_tap {x y} {
  set best {}
  set best_distance 1e9
  foreach tap $::clock_taps {
    lassign $tap name tap_x tap_y
    if {($y < $::clock_data_bottom) != ($name eq "spine_south")} continue
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

# plain flops go to their nearest tap
set gates {}
set moved 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [$inst getName] eq "clock_trunk"} continue
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    continue
  }
  set tap [nearest_tap {*}[centre $inst]]
  $iterm disconnect
  $iterm connect [lindex $tap 3]
  incr moved
}

# a gated branch can span the die (a queue entry holds a whole line), so each gate is cloned
# for every tap region that holds at least 8 of its registers. smaller groups join the gate's
# nearest region, and each copy sits among its registers and hangs on its region's gate tap.
set minimum_group 8
set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    set tap [nearest_tap {*}[centre [$iterm getInst]]]
    dict lappend groups [lsearch -exact $::clock_taps $tap] $iterm
  }
  set kept [dict create]
  dict for {index loads} $groups {
    if {[llength $loads] >= $minimum_group} {
      dict set kept $index $loads
    }
  }
  if {[dict size $kept] == 0} {
    set kept $groups
  }
  dict for {index loads} $groups {
    if {[dict exists $kept $index]} continue
    lassign [lindex $::clock_taps $index] name x y
    set best {}
    dict for {other others} $kept {
      set distance [expr {abs($x - [lindex $::clock_taps $other 1]) + abs($y - [lindex $::clock_taps $other 2])}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $other $distance]
      }
    }
    dict lappend kept [lindex $best 0] {*}$loads
  }
  # the gate itself keeps its largest group
  set order {}
  dict for {index loads} $kept {
    lappend order [list $index [llength $loads]]
  }
  set first 1
  foreach entry [lsort -integer -decreasing -index 1 $order] {
    set index [lindex $entry 0]
    set loads [dict get $kept $index]
    set tap [lindex $::clock_taps $index]
    if {$first} {
      set copy $gate
      set output $gated
      set first 0
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_tap_$index"]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block "[$gated getName]_tap_$index"]
      $output setSigType CLOCK
      [$copy findITerm GCLK] connect $output
      incr clones
    }
    [$copy findITerm CLK] disconnect
    [$copy findITerm CLK] connect [lindex $tap 4]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      if {$output ne $gated} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    set master [$copy getMaster]
    $copy setLocation [expr {round($sum_x / [llength $loads] * $dbu - [$master getWidth] / 2)}] \
      [expr {round($sum_y / [llength $loads] * $dbu - [$master getHeight] / 2)}]
    $copy setPlacementStatus PLACED
  }
}
global_connect
puts "clock tree plan: [llength $::clock_taps] taps, $moved flops, [llength $gates] gates and $clones copies, [llength $::macro_clock_pins] macro clock pins held back"

# the tree builder works below the flop taps and the gates only. a gate tap drives its gates
# directly, since a tree there put a buffer level ahead of every gate.
set tree_nets {}
foreach tap $::clock_taps {
  lappend tree_nets [[lindex $tap 3] getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set_wire_rc -clock -layer M5

# the tree builder splits the net list at blanks and takes each name as it is stored
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -clk_nets [join $tree_nets " "]]
