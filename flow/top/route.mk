# Routing settings of gwf_top, included by backend.mk
# The platform's layer adjustments are read at the floorplan and kept in
# the database, so the route stage sets its own before global routing.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl
