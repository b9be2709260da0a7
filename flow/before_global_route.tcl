# global routing capacity per layer, set ahead of the global router alone (the placer keeps the
# floorplan's flat 0.25, so that cell spreading does not change): the low layers are reserved more,
# so that the global router leaves room there for pin access and sends long wires up, where M4 to M7
# had spare capacity (r16's global routes: usage M2 25.6%, M3 34.6%, M4 22.8%, M5 18.2%, M6 10.6%,
# M7 1.6%). r16's detailed router found 50,162 violations after its first iteration, 36,000 of
# them on M2 and M3, and that iteration took 2 h 3.5 min on 8 threads (run record r16).
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15

# the upper clock tree's rule held to double width and spacing on M6 and above (flow/clock_rule.tcl).
# The tree stage keeps it double on every layer, because the placement estimate takes a clock wire at the
# rule's width on the estimate's layer (M5): narrowed there, the tree read about 200 ps later at its
# latest flop and the tree stage's hold repair added 9,050 buffers, against 6,416 on the same tree
# before (run record r21).
source $::env(FLOW_DIR)/clock_rule.tcl
narrow_clock_rule [ord::get_db_block] clock_upper M6
