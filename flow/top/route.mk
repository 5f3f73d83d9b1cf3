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
