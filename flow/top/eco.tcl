# Timing ECO on the routed top
# Run through ORFS (make ... run RUN_SCRIPT=...) on 5_route.odb in the
# results folder, with the SPEF that eco_extract.tcl wrote of it, and
# written as 5_4_eco_grt.odb for eco_route.tcl. Setup is repaired on the
# extracted wires by sizing alone, hold by delay cells, the changed cells
# are legalized, and only the nets of new, resized or moved cells are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# Parasitics of the routed wires, extracted in a session of their own
# ASAP7 has one set of extraction rules, so both corners read one SPEF.
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
if {![file exists $spef]} {
  utl::error FLW 987 "ECO: $spef not found"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "ECO: timing before the repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Cells before the repair
# A pin swap keeps a cell's master and place but moves its nets between
# pins, so the nets on each pin are compared as well. A cell's three
# threshold-voltage masters share its size and pins (the platform's LEF
# views differ only in the implant layers), so a threshold swap keeps the
# cell's wires and counts as no change.
proc cell_state {inst} {
  set master [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
  set state [list $master {*}[$inst getLocation] [$inst getOrient]]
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
# Hold: one delay cell for each endpoint under 5 ps at either corner, on
# the extracted wires. The mend's own rounds estimate the parasitics again
# from placement between rounds, which would drop the extracted wires, so
# the ECO takes one round of it.
source $::env(TOP_FLOW_DIR)/hold_mend.tcl
unset_dont_use [hold_mend_delay_cells]
set misses [hold_mend_misses 5]
set delay_cells [hold_mend_insert $misses 0 _eco 5]
set_dont_use [hold_mend_delay_cells]
puts "ECO: [expr {[llength $misses] / 3}] hold endpoints under 5 ps, $delay_cells delay cells"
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
# The incremental route would keep the router's default of 50 rounds
# against overflow: on top-route-17's routed database its 4,310 nets ran on
# one thread for 55 minutes without finishing. With ten rounds, and the
# overflow that is left taken to the detailed route, the same ECO (3,831
# nets, threshold swaps no longer counted) was routed in about 9 minutes
# with an overflow of 149, 100 of it on M6.
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose

# The detailed route runs in a session of its own (eco_route.tcl). In this
# one the extracted parasitics and both corners' timing stay loaded, and
# its detailed route on top-route-18 passed 47 GB on 12 threads, where the
# full detailed route peaked at 35.6 GB.
write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
