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

# A pin beside the ECO's new or moved cells can lose every access point,
# also on a net that the ECO left alone, and the router then stops on
# DRT-1231 a few minutes into its first pass. We remove that pin's net's
# wires, so the router takes it from its guides with the pin's new access,
# and start the route again.
# The error itself carries only its id, so the router's output is kept to
# read the pin's name from it.
set block [ord::get_db_block]
set attempts 0
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  incr attempts
  if {$message ne "DRT-1231" || $attempts > 8
      || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
    error $message
  }
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst == "NULL"} {
    error "ECO route: no instance for the pin $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  if {[$net getWire] == "NULL"} {
    error "ECO route: the net of $pin_name has no wires to remove"
  }
  odb::dbWire_destroy [$net getWire]
  puts "ECO route: pin $pin_name had no access point, net [$net getName] routed again (attempt $attempts)"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 977 "ECO: nets left unrouted"
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb
