# the upper clock tree's routing rule (clock_upper, created by flow/clock_tree.tcl) held to double width
# and spacing on M6 and above, and to the layers' own width and spacing below, where the upper tree's nets
# only drop to their buffers' pins. The global-route stage narrows it before routing, and flow/eco.tcl
# on a database routed before that. The clock budget counts double width on M6 and M7 alone (the
# specification's clock tree section). On the layers below, the double width
# left non-rectangular shapes that the router did not clear: after the second routing stage all 21 of its
# rectangle-only violations (M4 15, M3 6) were on four of the rule's nets, and those nets were the ones
# that the router then cut from their pins (run record r20). On the kit's gcd, six nets under a rule of
# double width and spacing on every layer, their wires removed and routed again by the resumed router,
# left 36 violations after its check step and 24 after step 1; with double width on M6 and M7 alone, 25
# and 2 (run record r20).
#
# narrow_clock_rule returns how many layer rules it changed; the caller routes the rule's nets again
# where that is not zero, since their wires were drawn to the old widths.
proc narrow_clock_rule {block rule_name lowest_wide_layer} {
  set rule [$block findNonDefaultRule $rule_name]
  if {$rule eq "NULL"} {
    utl::error FLW 964 "no routing rule $rule_name in the database"
  }
  set tech [ord::get_db_tech]
  set wide_from [[$tech findLayer $lowest_wide_layer] getRoutingLevel]
  set changed 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $wide_from} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    if {[$layer_rule getWidth] != [$layer getWidth] || [$layer_rule getSpacing] != [$layer getSpacing]} {
      $layer_rule setWidth [$layer getWidth]
      $layer_rule setSpacing [$layer getSpacing]
      incr changed
    }
  }
  return $changed
}
