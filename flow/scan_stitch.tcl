# scan chains by location: the scan flops, sorted from west to east, are cut into 16 strips of
# nearly equal length, one chain a strip, so that every chain runs from the north edge, where its
# scan_in is, to the south edge, where its scan_out is. Inside a strip the flops of one clock net
# follow each other, swept from north to south and back, so that a chain changes clock branch as
# seldom as possible. Where it does change, a lockup latch clocked by the launching flop's branch, and placed
# beside that flop so that it sits among the branch's other sinks, holds the shifted bit through the
# high phase. SDFH drives only QN, so each flop inverts the chain.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 920 "only $total scan flops"
}

set report [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
puts $report "# chain scan_in scan_out flops inversions"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]

  # clock branches of the strip, taken from north to south by their mean y
  set branches {}
  foreach flop [lrange $flops $first $last] {
    dict lappend branches [lindex $flop 3] $flop
  }
  set order {}
  dict for {clock members} $branches {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 2]
    }
    lappend order [list $clock [expr {$sum / [llength $members]}]]
  }
  set order [lsort -integer -decreasing -index 1 $order]

  # sweep each branch, alternating direction
  set sequence {}
  set direction -decreasing
  foreach entry $order {
    set members [lsort -integer $direction -index 2 [dict get $branches [lindex $entry 0]]]
    set sequence [concat $sequence $members]
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }

  # stitch from scan_in to scan_out
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $source
  }
  set previous_clock ""
  foreach flop $sequence {
    lassign $flop inst x y clock
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      $latch setLocation {*}$previous_place
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [$block findNet $previous_clock]
      set source [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $source
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $source
    }
    set previous_clock $clock
    set previous_place [list $x $y]
  }

  # the chain's last flop drives scan_out in place of the tie, through a buffer of its own. Its QN
  # also feeds logic, and port buffering has already run, so the port would otherwise share that net.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$output getNet]
  $output disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  # the buffer stands at the port, so that the long wire from a northern chain's last flop is an inner
  # net, which the repair buffers; driving the port from the flop's end left 1 ns of unrepaired wire
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  set pin_box [[lindex [$output getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [$port_buffer_master getWidth], [$pin_box xMin]))}] \
    [expr {max([$core yMin], min([$core yMax] - [$port_buffer_master getHeight], [$pin_box yMin]))}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set port_net [$block findNet "scan_out\[$chain\]"]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  } else {
    set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
  }
  [$buffer findITerm Y] connect $port_net
  $output connect $port_net
  set length [llength $sequence]
  puts $report "$chain scan_in\[$chain\] scan_out\[$chain\] $length $length"
}
close $report
puts "scan chains: $chain_count chains, $total flops, $lockups lockup latches"
