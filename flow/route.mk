# detailed routing. Its stamp covers this file alone, so that a change here redoes detailed routing
# and what follows, not the tree or global routing.

# the router stops after three iterations. On this design its first iteration took 141 min on
# 8 threads and left 53,630 violations (run r10); the stock limit of 64 iterations would not end
# within a working day. What the three leave is counted in the route report and stands in the
# sign-off's drc row as a listed miss.
export DETAILED_ROUTE_END_ITERATION = 3

# no antenna rounds after detailed routing: each round runs the detailed router again over the
# whole block. The global-routing stage repairs antennas with diodes before detailed routing;
# what remains is judged by the sign-off's antenna check.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
