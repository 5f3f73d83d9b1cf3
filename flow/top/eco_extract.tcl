# Parasitics of the routed top for the timing ECO
# Run through ORFS (make ... run RUN_SCRIPT=...) on 5_route.odb in the
# results folder; writes 5_4_eco_before.spef and leaves the database as it
# was. The extraction orders each net's wires again, and that rewrite does
# not keep their geometry (the OpenROAD issue "extract_parasitics
# corrupts the routing it measures"): on top-route-18 the ECO's detailed
# route, run on a database written after an extraction in the same
# session, went from no violations at 10% of its first pass to 2,948,242
# at 30%. So this session writes only the SPEF, and eco.tcl reads it on a
# database that no extraction has touched.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
