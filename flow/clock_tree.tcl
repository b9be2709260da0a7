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
  # a firm cell is not legalized, so it steps east along its row past the taps and the firm cells
  # already there: the fifth of a northern half's side-by-side half buffers stood on a tap (DPL-0033)
  if {$status eq "FIRM"} {
    if {![info exists ::clock_fixed_boxes]} {
      set ::clock_fixed_boxes {}
      foreach other [$block getInsts] {
        if {[$other getPlacementStatus] in {FIRM LOCKED FIXED} && ![[$other getMaster] isBlock]} {
          set box [$other getBBox]
          lappend ::clock_fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    for {set moved 1} {$moved} {} {
      set moved 0
      foreach box $::clock_fixed_boxes {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
          set x [expr {$x + $site * int(ceil(double($x1 - $x) / $site))}]
          set moved 1
        }
      }
    }
    lappend ::clock_fixed_boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# upper tree: root, a repeater, the branch point and a hub for each tap row. Below each hub, the half
# buffers of each half of the row drive group buffers, each group buffer the clock gates and level
# buffers around it, and the tree builder adds only the leaves below those, so that every register
# passes the same stages.
set upper {}
set root [clock_buffer clock_root $::clock_trunk_buffer $centre [expr {$core_top - 2.0}] $clock_net]
set feed [clock_buffer clock_feed $::clock_trunk_buffer $branch_x [expr {($core_top - 2.0 + $branch_y) / 2}] $root]
set branch [clock_buffer clock_branch $::clock_trunk_buffer $branch_x $branch_y $feed]
lappend upper $root $feed $branch
set halves {}
foreach side {north south} y [list $north_y $south_y] {
  set hub [clock_buffer clock_hub_$side $::clock_trunk_buffer $centre $y $branch]
  lappend upper $hub
  foreach half {west east} sign {-1 1} {
    lappend halves [list clock_${side}_$half [expr {$centre + $sign * $quarter}] $y $hub]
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

# half of the die: north or south of the middle of the data row, west or east of the centre
proc half_index {x y} {
  return [expr {($y < $::clock_branch_y ? 2 : 0) + ($x < $::clock_centre ? 0 : 1)}]
}
set ::clock_branch_y $branch_y
set ::clock_centre $centre

# split a list of {item x y} at the median of its longer side until each part holds at most limit
# items within span um in x and in y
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

proc mean_place {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

proc place_at {inst x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# a register group is small and compact enough for the tree builder to reach it with at most 4 leaf
# buffers: groups of up to 128 registers got 8 leaves below 130 gates, whose stage then took up to
# 53 ps against 21 to 40 ps with 2 leaves
set group_registers 64
set group_span 64.0

# plain flops, by half
set gates {}
set plain [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [$inst getName] eq "clock_root"} continue
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    continue
  }
  lassign [centre $inst] x y
  dict lappend plain [half_index $x $y] [list $iterm $x $y]
}

# level buffers, one for each group of plain flops, at the centre of the group
set ::clock_level_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
set levels 0
set half_loads [dict create]
set moved 0
dict for {index sinks} $plain {
  foreach group [clusters $sinks $group_registers $group_span] {
    set level [odb::dbInst_create $block $::clock_level_buffer clock_level_$levels]
    set output [odb::dbNet_create $block clock_level_${levels}_out]
    $output setSigType CLOCK
    [$level findITerm Y] connect $output
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $output
      incr moved
    }
    lassign [mean_place $group] x y
    place_at $level $x $y
    dict lappend half_loads $index [list [$level findITerm A] $x $y]
    incr levels
  }
}

# a gated branch can span the die (a queue entry holds a whole line), so each gate is cloned for
# every group of its registers. A group under 8 registers joins the gate's nearest group that stays
# within the group span with it. Every copy drives the few leaf buffers of at most 64 registers, so one
# size serves.
set minimum_group 8
set gate_master [$db findMaster ICGx5_ASAP7_75t_SL]
set clones 0
set tree_nets {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set by_half [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [centre [$iterm getInst]] x y
    dict lappend by_half [half_index $x $y] [list $iterm $x $y]
  }
  set groups {}
  dict for {index sinks} $by_half {
    lappend groups {*}[clusters $sinks $group_registers $group_span]
  }
  set kept {}
  set small {}
  foreach group $groups {
    if {[llength $group] >= $minimum_group} {
      lappend kept $group
    } else {
      lappend small $group
    }
  }
  if {[llength $kept] == 0} {
    set kept [list [concat {*}$small]]
    set small {}
  }
  foreach group $small {
    lassign [mean_place $group] x y
    set best -1
    set best_distance 1e9
    foreach other $kept position [lsearch -all $kept *] {
      if {[llength [clusters [concat $other $group] $group_registers $group_span]] > 1} continue
      lassign [mean_place $other] other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
    }
    if {$best < 0} {
      lappend kept $group
    } else {
      lset kept $best [concat [lindex $kept $best] $group]
    }
  }
  # the gate itself keeps its largest group
  set kept [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $kept]
  foreach group $kept position [lsearch -all $kept *] {
    if {$position == 0} {
      set copy $gate
      set output $gated
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy_$position"]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block "[$gated getName]_copy_$position"]
      $output setSigType CLOCK
      [$copy findITerm GCLK] connect $output
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $output
      }
      incr clones
    }
    $copy swapMaster $gate_master
    [$copy findITerm CLK] disconnect
    lassign [mean_place $group] x y
    place_at $copy $x $y
    dict lappend half_loads [half_index $x $y] [list [$copy findITerm CLK] $x $y]
    lappend tree_nets [$output getName]
  }
}

# group buffers, each at the centre of a group of the gates and level buffers of its half. A half
# buffer drives at most 4 of them, so a half that holds more groups gets more half buffers side by
# side on its tap row. A single one, driving the 8 groups of a northern half across 230 by 190 um, had
# 60 ps of output slew against 23 to 36 ps in the south, and its groups' inputs came up to 22 ps later.
set group_loads 32
set groups_per_half_buffer 4
set group_buffer [$db findMaster BUFx24_ASAP7_75t_SL]
set half_pitch [expr {double([$::clock_trunk_buffer getWidth]) / $dbu + 1.0}]
set group_count 0
foreach half $halves index {0 1 2 3} {
  lassign $half half_name half_x half_y hub
  if {![dict exists $half_loads $index]} continue
  set groups {}
  foreach group [clusters [dict get $half_loads $index] $group_loads 1e6] {
    lappend groups [list $group {*}[mean_place $group]]
  }
  set sets [clusters $groups $groups_per_half_buffer 1e6]
  foreach members $sets position [lsearch -all $sets *] {
    set name [expr {$position == 0 ? $half_name : "${half_name}_$position"}]
    set half_net [clock_buffer $name $::clock_trunk_buffer [expr {$half_x + $position * $half_pitch}] $half_y $hub]
    assign_ndr -ndr clock_upper -net [$half_net getName]
    foreach entry $members {
      lassign $entry group x y
      set name ${half_name}_group_$group_count
      set buffer [odb::dbInst_create $block $group_buffer $name]
      set output [odb::dbNet_create $block ${name}_out]
      $output setSigType CLOCK
      [$buffer findITerm Y] connect $output
      [$buffer findITerm A] connect $half_net
      foreach load $group {
        [lindex $load 0] connect $output
      }
      place_at $buffer $x $y
      incr group_count
    }
  }
}

global_connect
puts "clock tree plan: $group_count group buffers, $levels level buffers for $moved flops, [llength $gates] gates and $clones copies, [llength $::macro_clock_pins] macro clock pins held back"

# the tree builder adds the leaves below the gates and the level buffers, with leaves of at most
# 30 registers within 30 um
for {set index 0} {$index < $levels} {incr index} {
  lappend tree_nets clock_level_${index}_out
}

# clock wires are estimated on M5, the middle of their layers
set_wire_rc -clock -layer M5

# the tree builder splits the net list at blanks and takes each name as it is stored. Its repair of
# long clock wires is left off: it also reaches the half buffers' nets and put up to three repeaters
# ahead of a third of the registers, where the plan allows one segment up to 150 um.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 30 \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -clk_nets [join $tree_nets " "]]
