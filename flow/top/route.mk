# Routing settings of gwf_top, included by backend.mk
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl
