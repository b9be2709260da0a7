# global routing capacity per layer, set ahead of the global router alone (the placer keeps the
# floorplan's flat 0.25, so that cell spreading does not change): the low layers are reserved more,
# so that the global router leaves room there for pin access and sends long wires up, where M4 to M7
# had spare capacity (r16's global routes: usage M2 25.6%, M3 34.6%, M4 22.8%, M5 18.2%, M6 10.6%,
# M7 1.6%). r16's detailed router found 50,162 violations after its first iteration, 36,000 of
# them on M2 and M3, and that iteration took 2 h 3.5 min on 8 threads (run record r16).
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15
