set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}
proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

source $::env(PLATFORM_TCL)
read_db $::env(CHECK_ODB)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# starting utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.2f%%: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $utilization $cell_area $macro_area [um [$core dx]] [um [$core dy]]]
if {abs($utilization - $::env(TARGET_UTILIZATION)) > 1.0} {
  fail [format "utilization %.2f%% is not within 1 point of %s%%" $utilization $::env(TARGET_UTILIZATION)]
}

# keep-outs: no row, so no legal site, within a macro's halo, and the mouths of the data channels
# kept from the placer
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
        && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      if {[incr intruders] <= 5} {
        fail "row [$row getName] enters the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more rows enter macro halos"
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < 16} {
  fail "$soft soft blockages, expected the two mouths of each data channel"
}

# macros in R0 or MY. Data macros come in pairs mirrored so that their pins face the channel between
# the two. In the tag row every pin edge faces a region of its own, at least 35 um up to the next
# macro or the core edge, and that macro's pins face away.
proc macros_matching {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}
foreach macro $macros {
  if {[$macro getOrient] ni {R0 MY}} {
    fail "macro [$macro getName] is in orientation [$macro getOrient]"
  }
}
set words [macros_matching fakeram7_2048x39 {g_word\\?\[(\d+)\\?\]}]
if {[dict size $words] != 16} {
  fail "found [dict size $words] of 16 data macros"
} else {
  for {set left 0} {$left < 16} {incr left 2} {
    set west [dict get $words $left]
    set east [dict get $words [expr {$left + 1}]]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      fail "[$west getName] and [$east getName] are not a MY and R0 pair"
    }
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$channel < 14.0 || $channel > 40.0} {
      fail [format "channel between %s and %s is %.2f um wide" [$west getName] [$east getName] $channel]
    }
  }
}

# one shadow macro serves four partitions
set shadows [expr {($::env(CHECK_PARTITIONS) + 3) / 4}]
set tag_row {}
foreach {master pattern count} [list \
  fakeram7_64x256 {g_bank\\?\[(\d+)\\?\]} 4 \
  fakeram7_64x256 {g_shadow\\?\[(\d+)\\?\]} $shadows \
  fakeregfile_128x64 {(u_rank)} 1 \
] {
  set found [macros_matching $master $pattern]
  if {[dict size $found] != $count} {
    fail "found [dict size $found] of $count $master macros matching $pattern"
  }
  lappend tag_row {*}[dict values $found]
}
set region_minimum [expr {35.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
foreach macro $tag_row {
  set box [$macro getBBox]
  set facing_west [expr {[$macro getOrient] eq "R0"}]
  set edge [expr {$facing_west ? [$box xMin] : [$box xMax]}]
  set limit [expr {$facing_west ? [$core xMin] : [$core xMax]}]
  set neighbour {}
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$facing_west && [$other_box xMax] <= $edge && [$other_box xMax] > $limit} {
      set limit [$other_box xMax]
      set neighbour $other
    } elseif {!$facing_west && [$other_box xMin] >= $edge && [$other_box xMin] < $limit} {
      set limit [$other_box xMin]
      set neighbour $other
    }
  }
  if {abs($limit - $edge) < $region_minimum} {
    fail [format "the pins of %s face a region %.2f um wide" [$macro getName] [um [expr {abs($limit - $edge)}]]]
  }
  if {$neighbour ne "" && ([$neighbour getOrient] eq "R0") != $facing_west} {
    fail "the pins of [$macro getName] face those of [$neighbour getName]"
  }
}

# pin sides: inbound and scan inputs north, response, miss and scan outputs south in the middle 300 um
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "M9"} {
          fail "supply pin $name has a shape on [[$shape getTechLayer] getName]"
        }
      }
    }
    continue
  }
  if {[regexp {^(clk|rst_n|in_\w+|scan_en|scan_mode|scan_in)(\[\d+\])?$} $name]} {
    if {[$box yMax] != [$die yMax]} {
      fail "$name is not on the north edge"
    }
  } elseif {[regexp {^(rsp_\w+|miss_\w+|scan_out)(\[\d+\])?$} $name]} {
    if {[$box yMin] != [$die yMin]} {
      fail "$name is not on the south edge"
    } elseif {abs([$box xCenter] - $middle) > [expr {150.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]} {
      fail "$name is outside the middle 300 um of the south edge"
    }
  } else {
    fail "$name has no side in the floorplan"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        fail "$name has a shape on [[$shape getTechLayer] getName]"
      }
    }
  }
}
set clock [[$block findBTerm clk] getBBox]
if {abs([$clock xCenter] - $middle) > [expr {5.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]} {
  fail "clk is not at the middle of the north edge"
}

# scan: every flop but the reset synchronizer's two is a scan flop with its enable on scan_en
set scan_enable [[$block findBTerm scan_en] getNet]

# a net carries scan_en when it is the port's net or a buffer's output on such a net
set scan_enable_nets [dict create $scan_enable 1]
proc carries_scan_enable {net} {
  global scan_enable_nets
  set path {}
  while {$net ne "NULL" && ![dict exists $scan_enable_nets $net]} {
    lappend path $net
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [llength $path] > 64} {
      foreach visited $path {
        dict set scan_enable_nets $visited 0
      }
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  set result [expr {$net ne "NULL" && [dict get $scan_enable_nets $net]}]
  foreach visited $path {
    dict set scan_enable_nets $visited $result
  }
  return $result
}
set scan 0
set synchronizer 0
foreach register [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  if {[[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    if {![carries_scan_enable [[$inst findITerm SE] getNet]]} {
      fail "scan flop [$inst getName] has its enable off scan_en"
    }
    incr scan
  } elseif {[regexp {reset_sync} [$inst getName]] && [$inst findITerm RESETN] ne "NULL"} {
    incr synchronizer
  } else {
    fail "flop [$inst getName] ($master) is not a scan flop"
  }
}
puts "scan flops $scan, synchronizer flops $synchronizer"
if {$synchronizer != 2} {
  fail "the reset synchronizer has $synchronizer flops, expected 2"
}

# chains: each scan_out traced back through its buffer and QN or lockup Q to SI until its scan_in, every scan flop
# on one chain, lengths within one flop of each other
set chained 0
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set output [$block findBTerm "scan_out\[$chain\]"]
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net [$output getNet]
  set length 0
  while {1} {
    if {$net eq "NULL"} {
      fail "chain $chain is open"
      break
    }
    if {$net eq $input_net} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      fail "chain $chain: net [$net getName] has no driver and is not scan_in\[$chain\]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLL* $master] && [[$driver getMTerm] getName] eq "Q"} {
      set net [[$inst findITerm D] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      fail "chain $chain passes [$inst getName] ($master)"
      break
    }
    if {$length > $scan} {
      fail "chain $chain loops"
      break
    }
  }
  incr chained $length
  lappend lengths $length
}
puts "chains: [join $lengths { }]"
if {$chained != $scan} {
  fail "$chained flops on chains, $scan scan flops"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths differ by more than one flop"
}

# routing layers: signals on M1 to M7, power on M8 and M9
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "signals may reach $::env(MAX_ROUTING_LAYER)"
}
foreach layer {M8 M9} {
  foreach net {VDD VSS} {
    set shapes 0
    foreach wire [[$block findNet $net] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer} {
          incr shapes
        }
      }
    }
    if {$shapes == 0} {
      fail "$net has no straps on $layer"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]] > 0} {
    fail "signal net [$net getName] has special wiring"
  }
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: clean"
