# Detailed route of the timing ECO
# Run through ORFS (make ... run RUN_SCRIPT=...) on 5_4_eco_grt.odb, which
# eco.tcl wrote with the touched nets' wires removed and their guides
# routed again, and written as 5_4_eco.odb. The router keeps every net
# that still has wires for its first three passes and routes only the nets
# without. From the fourth pass on it rips up nets at its markers,
# untouched ones too, and routes them again inside their guides, so no
# guides are cleared. Each pass still visits the whole die, so the first
# three cost as much time and memory as a pass of the full route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_route.sdc
if {![grt::have_routes]} {
  utl::error FLW 986 "ECO route: the database holds no global route guides"
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 977 "ECO: nets left unrouted"
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb
