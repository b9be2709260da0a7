set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set ::clock_trunk_buffer [$db findMaster BUFx24_ASAP7_75t_SL]
set ::clock_level_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]

# data row from west to east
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
set data_bottom [lindex $data 0 2]
set data_top [lindex $data 0 3]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set tag_bottom $core_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set tag_bottom [expr {min($tag_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
  }
}

# tap rows in the middle of the compare band and of the south band, and the branch point halfway
# between them in the channel of the fourth data pair, the nearest one with rows to the middle of
# the die. Its two feeds have the same length, so north and south taps arrive together.
set centre [expr {($core_left + $core_right) / 2}]
set north_y [expr {($data_top + $tag_bottom) / 2}]
set south_y [expr {($core_bottom + $data_bottom) / 2}]
set branch_x [expr {([lindex $data 6 1] + [lindex $data 7 0]) / 2}]
set branch_y [expr {($north_y + $south_y) / 2}]
set quarter [expr {($core_right - $core_left) / 4}]

# macro clock pins leave the clock net here and join the register tree once it is built
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}

# the upper tree's buffers are firm, so that legalizing moves the cells around them and not them: the
# branch buffer, placed as movable among the data channel's cells, was moved 85 um to the south band
proc clock_buffer {name master x y input {status FIRM}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {round($x * $dbu - [$master getWidth] / 2)}]
  set y [expr {round($y * $dbu - [$master getHeight] / 2)}]
  # a firm cell must stand on a row's site grid, in the row's orientation
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x + [$master getWidth] > [$box xMax]} continue
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
    set y [$box yMin]
    $inst setOrient [$row getOrient]
    break
  }
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# upper tree: root, a repeater, the branch point, a hub for each half of the die, and two half
# buffers on each tap row. The tree builder works below the half buffers. Each quarter's plain flops
# hang on a level buffer, which stands where a clock gate stands on a gated branch, so that plain and
# gated flops pass the same number of stages.
set upper {}
set root [clock_buffer clock_root $::clock_trunk_buffer $centre [expr {$core_top - 2.0}] $clock_net]
set feed [clock_buffer clock_feed $::clock_trunk_buffer $branch_x [expr {($core_top - 2.0 + $branch_y) / 2}] $root]
set branch [clock_buffer clock_branch $::clock_trunk_buffer $branch_x $branch_y $feed]
lappend upper $root $feed $branch
set ::clock_taps {}
set halves {}
foreach side {north south} y [list $north_y $south_y] {
  set hub [clock_buffer clock_hub_$side $::clock_trunk_buffer $centre $y $branch]
  lappend upper $hub
  foreach half {west east} sign {-1 1} {
    set half_x [expr {$centre + $sign * $quarter}]
    set half_net [clock_buffer clock_${side}_$half $::clock_trunk_buffer $half_x $y $hub]
    lappend halves $half_net
    foreach quadrant {0 1} offset {-0.5 0.5} {
      set x [expr {$half_x + $offset * $quarter}]
      set index [llength $::clock_taps]
      set flops [clock_buffer clock_level_${index} $::clock_level_buffer $x $y $half_net PLACED]
      lappend ::clock_taps [list $side $x $y $flops $half_net]
    }
  }
}

create_ndr -name clock_upper -width *2 -spacing *2
foreach net $upper {
  assign_ndr -ndr clock_upper -net [$net getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# nearest tap on the same side of the middle of the data row
proc nearest_tap {x y} {
  set best {}
  set best_distance 1e9
  foreach tap $::clock_taps {
    lassign $tap side tap_x tap_y
    if {($y < $::clock_branch_y) != ($side eq "south")} continue
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}
set ::clock_branch_y $branch_y

# plain flops go to their nearest tap
set gates {}
set moved 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [$inst getName] eq "clock_root"} continue
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    continue
  }
  set tap [nearest_tap {*}[centre $inst]]
  $iterm disconnect
  $iterm connect [lindex $tap 3]
  incr moved
}

# each level buffer stands at the centre of its flops
foreach tap $::clock_taps {
  set net [lindex $tap 3]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count > 0} {
    set level [$net getFirstDriverInst]
    set master [$level getMaster]
    $level setLocation [expr {round($sum_x / $count * $dbu - [$master getWidth] / 2)}] \
      [expr {round($sum_y / $count * $dbu - [$master getHeight] / 2)}]
  }
}

# a gated branch can span the die (a queue entry holds a whole line), so each gate is cloned
# for every tap region that holds at least 8 of its registers. smaller groups join the gate's
# nearest region on the same side of the data row, and each copy sits among its registers.
# each copy is sized for its registers, at about 30 a drive strength.
set minimum_group 8
set clones 0
set quadrant_gates [dict create]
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
    lassign [lindex $::clock_taps $index] side x y
    set best {}
    dict for {other others} $kept {
      if {[lindex $::clock_taps $other 0] ne $side} continue
      set distance [expr {abs($x - [lindex $::clock_taps $other 1]) + abs($y - [lindex $::clock_taps $other 2])}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $other $distance]
      }
    }
    if {$best eq ""} {
      dict set kept $index $loads
    } else {
      dict lappend kept [lindex $best 0] {*}$loads
    }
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
    set strength [expr {[llength $loads] <= 16 ? 2 : ([llength $loads] <= 48 ? 3 : 5)}]
    set size [$db findMaster [regsub {x\d+_} [[$copy getMaster] getName] "x${strength}_"]]
    if {$size ne "NULL"} {
      $copy swapMaster $size
    }
    [$copy findITerm CLK] disconnect
    dict lappend quadrant_gates $index $copy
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
dict for {index copies} $quadrant_gates {
  foreach gate $copies {
    [$gate findITerm CLK] connect [lindex $::clock_taps $index 4]
  }
}

global_connect
puts "clock tree plan: [llength $::clock_taps] taps, $moved flops, [llength $gates] gates and $clones copies, [llength $::macro_clock_pins] macro clock pins held back"

# the tree builder works below the half buffers, the level buffers and the gates, with leaves of at
# most 30 registers within 30 um
set tree_nets {}
foreach net $halves {
  lappend tree_nets [$net getName]
}
foreach tap $::clock_taps {
  lappend tree_nets [[lindex $tap 3] getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# clock wires are estimated on M5, the middle of their layers
set_wire_rc -clock -layer M5

# the tree builder splits the net list at blanks and takes each name as it is stored
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -clk_nets [join $tree_nets " "]]
