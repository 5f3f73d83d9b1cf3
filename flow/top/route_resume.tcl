# Detailed routing resumed on the routed top
# Run through ORFS (make ... run RUN_SCRIPT=...) on 5_2_route.odb in the
# results folder, which it writes again. A detailed route stopped at an end
# round (DETAILED_ROUTE_END_ITERATION) leaves its wires and markers in the
# database; this run takes them up without a new global route. The router
# keeps every net that has wires for its first three passes, and from the
# fourth pass on rips up nets at its markers and routes them again inside
# the guides that the database keeps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
if {![grt::have_routes]} {
  utl::error FLW 978 "route resume: the database holds no global route guides"
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_resume_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_resume.log \
  -droute_end_iter $::env(TOP_RESUME_ROUNDS) -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 979 "route resume: nets left unrouted"
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
