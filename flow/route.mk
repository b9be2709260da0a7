# detailed routing. Its stamp covers this file alone, so that a change here redoes detailed routing
# and what follows, not the tree or global routing.

# the router runs to its own end in four stages (flow/flow.mk), each of which fits a working session.
# This first stage runs the stock router's iterations 0 and 1: the first routes every net, the second
# every window again. The later stages resume the router on the routes that it leaves, in the windows
# that hold violations.
export DETAILED_ROUTE_END_ITERATION = 1

# no antenna rounds after detailed routing: each round runs the detailed router again over the
# whole block. The global-routing stage repairs antennas with diodes before detailed routing;
# what remains is judged by the sign-off's antenna check.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
