# scan flops: every DFFHQN becomes the SDFH of the same drive and flavour. Both store D and
# drive only QN, so D, CLK and QN keep their nets. SE goes to scan_en. Until the chains are
# stitched by location after placement, SI shares the D net, so a flop captures the same data
# with scan_en high or low and no new net or tie cell enters the placement. Flops with an
# asynchronous set or reset (the reset synchronizer) have no scan twin and stay as they are.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    utl::error FLW 910 "no scan twin for [$master getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  if {[dict get $nets D] ne "NULL"} {
    [$scan_flop findITerm SI] connect [dict get $nets D]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped swapped"
