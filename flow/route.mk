# detailed routing. Its stamp covers this file alone, so that a change here redoes detailed routing
# and what follows, not the tree or global routing.

# the router runs to its own end, as many iterations as it needs. Up to r14 it stopped after its first
# iteration (61,754 violations on r12's congested layout), so no layout could pass routing, drc or lvs.

# no antenna rounds after detailed routing: each round runs the detailed router again over the
# whole block. The global-routing stage repairs antennas with diodes before detailed routing;
# what remains is judged by the sign-off's antenna check.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
