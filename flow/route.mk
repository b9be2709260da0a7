# detailed routing. Its stamp covers this file alone, so that a change here redoes detailed routing
# and what follows, not the tree or global routing.

# the router runs to its own end, as many iterations as it needs, in two stages (flow/flow.mk). Up to
# r14 it stopped after its first iteration (61,754 violations on r12's congested layout), so no layout
# could pass routing, drc or lvs. This first stage runs the router's first two iterations, 0 and 1 (its
# last iteration is the one named here): the first routes every net, the second routes every window again
# (on r17's global routes 86 minutes and about two hours on 14 threads). flow/route_resume.tcl then
# resumes the router on the routes that they leave, in the windows that hold violations.
export DETAILED_ROUTE_END_ITERATION = 1

# no antenna rounds after detailed routing: each round runs the detailed router again over the
# whole block. The global-routing stage repairs antennas with diodes before detailed routing;
# what remains is judged by the sign-off's antenna check.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
