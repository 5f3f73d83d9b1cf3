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
# DRT-1231 in its first pass. Removing that pin's net's wires lets the
# router take the net from its guides with the pin's new access. Routing
# again in the same session does not work: in layout-mends-1 the second
# route started from the first one's partial wires and stayed at 1,528
# markers, mostly shorts, from its 7th pass to its 23rd. So the pin is
# written to the list below and the session ends with an error; the make
# recipe starts a new session on the unchanged 5_4_eco_grt.odb, which
# removes the wires of the nets of every listed pin before it routes.
# The error itself carries only its id, so the router's output is kept to
# read the pin's name from it.
set pin_list $::env(RESULTS_DIR)/5_4_eco_route_pins.txt
set block [ord::get_db_block]
proc pin_net {block pin_name} {
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst == "NULL"} {
    utl::error FLW 975 "ECO route: no instance for the pin $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    utl::error FLW 974 "ECO route: no net on the pin $pin_name"
  }
  return [$iterm getNet]
}
set listed {}
if {[file exists $pin_list]} {
  set stream [open $pin_list]
  set listed [split [string trim [read $stream]] \n]
  close $stream
}
foreach pin_name $listed {
  set net [pin_net $block $pin_name]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO route: net [$net getName] of $pin_name routed from its guides"
}

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
  if {$message eq "DRT-1231" && [regexp {Pin (\S+) does not have access point} $output -> pin_name]
      && $pin_name ni $listed} {
    pin_net $block $pin_name
    set stream [open $pin_list a]
    puts $stream $pin_name
    close $stream
    utl::error FLW 973 "ECO route: pin $pin_name has no access point; listed for the next session"
  }
  error $message
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 977 "ECO: nets left unrouted"
}
write_db $::env(RESULTS_DIR)/5_4_eco.odb
