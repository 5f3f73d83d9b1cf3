# Routing settings of gwf_top, included by backend.mk
# The platform's layer adjustments are read at the floorplan and kept in
# the database, so the route stage sets its own before global routing.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl

# No setup and hold repair inside the stock global route step. On the 80 um
# spine it held the worst slack at -75.3 ps for 1,500 rounds, then its hold
# buffers could not be legalized (DPL-0036). Hold left after the tree is
# mended by post_global_route.tcl, which legalizes with the regions.
export SKIP_INCREMENTAL_REPAIR = 1

# Setup margin (ps) of the repair at global route
export TOP_GRT_SETUP_MARGIN ?= 30

# Layers of the long nets
# The router's layer assignment prefers the lowest free layer. In
# top-route-11's global route 57% of the M2 guides (290,000 um) belonged to
# nets with over 40 um on M2, such as a slice request's 116 um to the
# arbiters, while M7 carried 4.6% of its capacity. M2 has 2.8 times M6's
# resistance per um, and the long wires crowd the layer that the cells'
# pins need. Resistance-aware routing moves the most critical tenth of
# the nets to the upper layers where capacity allows. On one clock tree it
# gave 1,806,784 um of wire against 1,854,485 um, slice clk pins within
# 11 ps against 64 ps, and a setup repair starting at -48.2 ps against
# -146.2 ps (top-route-15 against top-route-16).
export ENABLE_RESISTANCE_AWARE = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -critical_nets_percentage 10

# Detailed routing ends after round 20 (0 to 20). On top-route-18 it went
# from 35,576 violations to 9 in those 21 rounds (1 h 9 min on 12 threads),
# the 9 in one spot in the middle of the spine; the timing ECO's detailed
# route then took them to 0 with its own changes. Rounds past 20 (the
# router's default is 64) were not tried on this top.
export DETAILED_ROUTE_END_ITERATION ?= 20
