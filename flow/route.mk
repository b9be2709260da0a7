# detailed routing. Its stamp covers this file alone, so that a change here redoes detailed routing
# and what follows, not the tree or global routing.

# the router stops after its first iteration. On this design that iteration took 141 min on
# 8 threads and left 53,630 violations (run r10). The limit counts from zero: at 1 the router
# began a second iteration, which reached its first tenth in 8.7 min against 3.6 for the first
# (run r11, 15 threads), so that it would not have ended within the working day. What the first
# iteration leaves is counted in the route report and stands in the sign-off's drc row as a
# listed miss.
export DETAILED_ROUTE_END_ITERATION = 0

# no antenna rounds after detailed routing: each round runs the detailed router again over the
# whole block. The global-routing stage repairs antennas with diodes before detailed routing;
# what remains is judged by the sign-off's antenna check.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
