# Timing ECO on the routed top
# Run through ORFS (make ... run RUN_SCRIPT=...) on 5_route.odb in the
# results folder, with the SPEF that eco_extract.tcl wrote of it, and
# written as 5_4_eco_grt.odb for eco_route.tcl. Setup is repaired on the
# extracted wires by sizing alone, hold by delay cells, the changed cells
# are legalized, and only the nets of new, resized or moved cells are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
# The constraints are read from the project's SDC, not from 5_route.sdc.
# The flow's written SDC keeps the input budgets' reference register that
# at_mean_arrival chose after the tree, and on the routed top that register
# no longer sits at the mean: on top-route-18, host_in_data's reference was
# clocked later than the routed mean, so this ECO read 37 hold endpoints
# under 5 ps where the same layout, timed against the mean again, had 144.
# Read here, the reference is chosen on the routed layout, as in sign-off.
set sdc_wrapper $::env(RESULTS_DIR)/5_4_eco_input.sdc
set stream [open $sdc_wrapper w]
puts $stream "# Written by flow/top/eco.tcl: the project's constraints on the routed top"
puts $stream "set ::clock_tree_built 1"
puts $stream "source $::env(TOP_SDC)"
close $stream
load_design 5_route.odb [file tail $sdc_wrapper]
set_dont_use $::env(DONT_USE_CELLS)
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
proc eco_report {stage} {
  puts "ECO: timing $stage"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# Scan inputs at sign-off's budget
# The project's constraints give the test ports no outside delay in the
# flow, and 10% of the period in func and bist. There a scan input into an
# hclk register falls under the crossing bound, which counts the reference
# register's clock latency into the input delay: in layout-mends-2,
# sign-off read -29.8 ps at SS from scan_in[15], through the seven hold
# buffers in front of it, into the host reset synchronizer's first stage,
# a path that the flow's constraints timed at +51.6 ps on the same wires.
# The ECO adds func's budget to the scan inputs, counted from the mean
# clock arrival on the extracted wires, as sign-off counts it.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival clk]
set_input_delay {*}$scan_outside -max [expr {0.1 * [get_property [get_clocks clk] period]}] \
  -add_delay [get_ports scan_in*]

# Setup margin (ps) of the sizing rounds
set setup_margin 10

# Slice inputs
# The slice's timing views carry neither its own 5% derate nor the slew at
# its pins: write_timing_model leaves the derate out, and the input checks
# are scalars taken at no input slew. Timed flat, the top's paths into slice
# inputs read 36 to 55 ps worse than through the views (layout-mends-3:
# cfg_addr[1] into slice 2 at +19.8 ps through the view and -35.2 ps flat,
# grant_valid into slice 4 at +18.7 and -33.4 ps). The ECO sizes for 40 ps
# more setup uncertainty at the slices' clock pins, which are the capture
# pins of every check at a slice input. Set in the constraints for every
# stage, the same margin left 1,949 crossbar endpoints failing at global
# route, and the route's repair ended at -170.1 ps with a long crossbar
# wire behind a BUFx2, so only this sizing takes it.
set_clock_uncertainty -setup 69 [get_pins u_slice*/clk]

# The repair times a net that it has changed on the global route's
# estimate, not on the extraction. In layout-mends-3 it read +10.1 ps after
# 22 resized cells where sign-off read -7.5 ps from slice 5 into the output
# ports, a path that this extraction had at -7.9 ps before the repair. So
# the sizing runs in passes, each followed by the extraction read again:
# a resized cell keeps its wires, and a threshold swap or a larger size
# keeps its pin names, so the SPEF stays true of every net. Pin swaps would
# move nets between pins (the repair swapped pins on 26 cells even with no
# swap in its sequence, in a trial on layout-mends-3, and the SPEF read
# again then missed those pins), so they are switched off.
proc eco_extracted {} {
  upvar #0 spef spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
proc eco_size {margin passes} {
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  for {set pass 0} {$pass < $passes} {incr pass} {
    repair_timing -setup -setup_margin $margin -repair_tns 100 -sequence "sizeup,vt_swap" -skip_pin_swap \
      -max_iterations $::env(TOP_ECO_ROUNDS)
    eco_extracted
    set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
    set last $tns
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    puts [format "ECO sizing pass %d: setup %.1f ps (TNS %.1f ps) on the extracted wires" $pass $worst $tns]
    if {$worst >= $margin || $tns < $last + 1.0} break
  }
}

eco_report "before the repair"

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
eco_size $setup_margin 4

# Slew: drivers sized up, on the extracted wires, until every pin is under
# the Liberty limit less 20 ps. Sign-off read 14 pins over the 320 ps
# limit at SS on top-route-18 (worst 366.3 ps), which the setup repair left.
source $::env(TOP_FLOW_DIR)/eco_slew.tcl
eco_slew_upsize 20 4

# Hold: one delay cell for each endpoint under 10 ps at either corner,
# on the extracted wires, after the sizing above. The mend's own rounds
# estimate the parasitics again from placement between rounds, which would
# drop the extracted wires, so the ECO takes one round of it. The cell goes
# on the pin nearest the path's start whose setup slack covers it, so that
# one cell serves every endpoint behind that pin: each host_in_data bit
# feeds the same bit of four entry registers through one input buffer.
source $::env(TOP_FLOW_DIR)/hold_mend.tcl
unset_dont_use [hold_mend_delay_cells]

# Input ports first: each port whose hold slack is under 35 ps gets a delay
# cell between it and all its loads, sized by the miss, in up to two
# rounds. The ports' minimum input delay of 0 counts from the mean clock
# arrival of the layout's registers. Sign-off takes the mean over the top's
# own registers; timed flat with the slices' registers counted too, the mean
# came 49.5 ps earlier at slow and 24.4 ps earlier at fast (top-route-18),
# and host_in_data into the host port's entries missed hold there by
# 42.6 ps and 26.9 ps. The 35 ps at either corner here covers the fast
# offset with 10 ps to spare; a delay cell is about 1.8 times slower at SS,
# which covers the slow one. Where the port's setup slack is too short for
# the cell that the miss asks for, the next smaller cell is taken whose
# delay at SS (below, from the platform's tables at a light load) leaves
# 15 ps of setup; a port with room for none is left, and named. In
# layout-mends-3 host_in_head was left with 13.0 ps of hold and 50.5 ps of
# setup, and it missed hold by 0.7 ps at sign-off and 27.0 ps flat. Cells
# put deeper in, on the loads whose own setup allowed them, read 12.9 ps
# less setup in this ECO's own timing on a trial on top-route-18, so the
# ECO puts none there.
set eco_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set eco_delay_at_ss {24 35 47 60}

proc eco_port_hold {margin round} {
  upvar #0 eco_delay_cells delay_cells eco_delay_at_ss delay_at_ss
  set count 0
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {clk hclk}} continue
    set slack [get_property $port slack_min]
    if {![string is double -strict $slack] || $slack >= $margin} continue
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$net eq "NULL"} continue
    set miss [expr {$margin - $slack}]
    set setup [get_property $port slack_max]
    set size [expr {min(3, int(($miss + 5) / 12))}]
    if {[string is double -strict $setup]} {
      while {$size >= 0 && [lindex $delay_at_ss $size] + 15 > $setup} {
        incr size -1
      }
    } else {
      set size -1
    }
    if {$size < 0} {
      puts [format "ECO port hold: %s at %.1f ps, setup %s ps, left" $name $slack $setup]
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {![llength $loads]} continue
    set name_stem eco_port_hold_${round}_$count
    insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $delay_cells $size]] 0] -load_pins $loads \
      -buffer_name $name_stem -net_name ${name_stem}_net
    incr count
    set buffer [[lindex [$net getITerms] 0] getInst]

    # The cell's own load can cost more than the table says: in a trial on
    # layout-mends-3, HB2 on host_in_head took 44 ps of setup. A cell that
    # leaves less than 10 ps goes down a size, and is removed below HB1.
    while {[get_property $port slack_max] < 10} {
      incr size -1
      if {$size < 0} {
        if {[catch {remove_buffers [get_cells [$buffer getName]]} message]} {
          utl::error FLW 989 "ECO port hold: the delay cell on $name could not be removed ($message)"
        }
        incr count -1
        puts [format "ECO port hold: %s at %.1f ps, no delay cell leaves 10 ps of setup, left" $name $slack]
        break
      }
      replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */[lindex $delay_cells $size]] 0]
    }
  }
  puts "ECO port hold round $round: $count delay cells for the ports under $margin ps"
  return $count
}
foreach round {0 1} {
  if {![eco_port_hold 35 $round]} break
}

set hold_margin 10
set misses {}
foreach {pin slack pins} [hold_mend_misses $hold_margin] {
  lappend misses $pin $slack [lreverse $pins]
}
set delay_cells [hold_mend_insert $misses 0 _eco $hold_margin]
set_dont_use [hold_mend_delay_cells]
puts "ECO: [expr {[llength $misses] / 3}] hold endpoints under $hold_margin ps, $delay_cells delay cells"

# Paths from the slices into the top
# The slice's views read the hold of paths out of it about 11 ps better
# than flat timing: in layout-mends-3, u_slice1/ctrl_estimate[4] into the
# update broadcast had +10.0 ps at FF in sign-off and -1.1 ps flat. Their
# endpoints in the top take 15 ps. Paths into other slices are left, since
# flat timing read them with 120 ps of hold to spare.
set slice_hold_margin 15
set slice_outputs [get_pins -of_objects [get_cells u_slice*] -filter "direction == output"]
set misses {}
foreach path_end [find_timing_paths -path_delay min -through $slice_outputs -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $slice_hold_margin] {
  if {[regexp {^u_slice[0-9]+/} [get_full_name [get_property $path_end endpoint]]]} continue
  set pins {}
  foreach point [get_property $path_end points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] eq "input"} {
      lappend pins [get_full_name $point_pin]
    }
  }
  lappend misses [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $pins
}
unset_dont_use [hold_mend_delay_cells]
set delay_cells [hold_mend_insert $misses 2 _eco $slice_hold_margin]
set_dont_use [hold_mend_delay_cells]
puts "ECO: [expr {[llength $misses] / 3}] hold endpoints from the slices under $slice_hold_margin ps,\
  $delay_cells delay cells"

# Setup once more, by sizing alone, for what the cells above took
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "sizeup,vt_swap" -skip_pin_swap \
  -max_iterations $::env(TOP_ECO_ROUNDS)

# Hold once more after that sizing, which speeds up paths that the delay
# cells above had mended: in layout-mends-2 the ECO's own timing ended at
# -1.9 ps of hold, and sign-off read -0.7 ps at FF from host_in_head into
# the host port's entry 5. Endpoints under 5 ps get a delay cell where the
# setup slack on their path covers it, as above.
unset_dont_use [hold_mend_delay_cells]
set misses {}
foreach {pin slack pins} [hold_mend_misses 5] {
  lappend misses $pin $slack [lreverse $pins]
}
set delay_cells [hold_mend_insert $misses 1 _eco 5]
set_dont_use [hold_mend_delay_cells]
puts "ECO: [expr {[llength $misses] / 3}] hold endpoints under 5 ps after the sizing, $delay_cells delay cells"
source $::env(TOP_FLOW_DIR)/region_adopt.tcl
# Only new and resized cells move in the legalization: every other placed
# cell is locked for it. In release-1.0 the legalization moved input365 one
# row up to make room for the port delay cells beside it, and its output
# net, routed again, ran 143 um beside the clock trunk to the slices (see
# the nets routed again below).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [lindex [cell_state $inst] 0]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
if {[catch {detailed_placement}]} {
  utl::warn FLW 976 "legalizing again with a reach of 2000 sites and 600 rows"
  detailed_placement -max_displacement {2000 600}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO: [llength $locked] cells held in place during the legalization"
check_placement -verbose
eco_report "after the repair"

# Nets routed again
# A new, resized or moved cell has all its nets routed again. A cell that
# kept its master and place but has another net on a pin (an input buffer
# behind a port's new delay cell, a pin swap) has only that pin's net
# routed again. In release-1.0 the output net of input365, which the
# legalization had moved one row, was routed anew beside the clock trunk
# to the slices and put 10 fF more on it: slice 0's clock came 23.6 ps
# later, and setup missed by 20.9 ps at SS from slice 0 into the output
# ports' credit counters.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    if {$old eq $now} continue
    set in_place [expr {[lrange $old 0 3] eq [lrange $now 0 3]}]
  } else {
    set old {}
    set in_place 0
  }
  set field 4
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set same_pin_net [expr {$in_place && [lindex $old $field] eq [lindex $now $field]}]
    incr field
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $same_pin_net} continue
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
