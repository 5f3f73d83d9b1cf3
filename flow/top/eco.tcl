# Timing ECO on the routed top
# Run through ORFS (make ... run RUN_SCRIPT=...) on 5_route.odb in the
# results folder, and written as 5_4_eco.odb. Setup is repaired on the
# extracted wires by sizing alone, the changed cells are legalized, and only
# the nets of new, resized or moved cells are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# Parasitics of the routed wires
# ASAP7 has one set of extraction rules, so both corners read one SPEF.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "ECO: timing before the repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Cells before the repair
# A pin swap keeps a cell's master and place but moves its nets between
# pins, so the nets on each pin are compared as well.
proc cell_state {inst} {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend state [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $state
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Repair
# Only the incremental global route runs, so every net that keeps its wires
# also keeps the guides it was routed in. Buffering needs global route trees
# that an incremental start does not build (RSZ-0074), so the repair sizes
# and swaps cells only.
remove_fillers
source $::env(TOP_FLOW_DIR)/pre_global_route.tcl
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence "sizeup,swap,vt_swap" \
  -max_iterations $::env(TOP_ECO_ROUNDS)
source $::env(TOP_FLOW_DIR)/hold_mend.tcl
hold_mend 2
source $::env(TOP_FLOW_DIR)/region_adopt.tcl
if {[catch {detailed_placement}]} {
  utl::warn FLW 976 "legalizing again with a reach of 2000 sites and 600 rows"
  detailed_placement -max_displacement {2000 600}
}
check_placement -verbose

# Nets routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# Detailed route
# The router keeps every net that still has wires for its first three
# passes and routes only the nets without. From the fourth pass on it rips
# up nets at its markers, untouched ones too, and routes them again inside
# their guides, so no guides are cleared. Each pass still visits the whole
# die, so the first three cost as much time and memory as in the full route.
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 977 "ECO: nets left unrouted"
}

# Timing after the repair, on wires extracted again
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_after.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "ECO: timing after the repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/5_4_eco.odb
