# Hold mending with delay cells
# repair_timing -hold can stop on a few endpoints and keep adding buffers
# that gain nothing there (RSZ-0064). Each endpoint still failing at either
# corner gets a delay cell sized by the miss; the judge of the global route
# reads both corners, and top-route-8 left it a slow-corner hold miss that
# a fast-only search did not see. The cell goes on the first pin of the
# endpoint's worst hold path, counted back from the endpoint, whose setup
# slack covers twice the miss and 30 ps more, since an HB cell is about 1.8
# times slower at SS than at FF. The host's entry registers take their data
# from host_in_data but their enable from host_in_valid, whose setup is
# short, so their cells go ahead of the load multiplexers' data inputs and
# not at the D pins. Pins of the slices are passed over, since a cell there
# lands in the crowded strips at the die's edge. The constraints set ps, so
# slack_max reads in ps.

proc hold_mend_delay_cells {} {
  return [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L \
    */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
}

# A pin of a cell, or a port
proc hold_mend_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  return [get_pins $name]
}

# Endpoints under the hold margin (ps) at either corner, as a flat list of
# pin name, slack (ps) and the input pins of the worst hold path from the
# endpoint back.
proc hold_mend_misses {margin} {
  sta::redirect_string_begin
  report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -format end -slack_max $margin
  set text [sta::redirect_string_end]
  set misses {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> pin slack]} continue
    if {$slack >= $margin} continue
    set pins {}
    set path_end [lindex [find_timing_paths -path_delay min -to [hold_mend_object $pin]] 0]
    if {$path_end ne ""} {
      set points [get_property $path_end points]
      for {set k [expr {[llength $points] - 1}]} {$k >= 1} {incr k -1} {
        set point_pin [get_property [lindex $points $k] pin]
        if {[get_property $point_pin direction] ne "input"} continue
        set name [get_full_name $point_pin]
        if {[lsearch -exact $pins $name] < 0} {
          lappend pins $name
        }
      }
    }
    if {![llength $pins]} {
      set pins [list $pin]
    }
    lappend misses $pin $slack $pins
  }
  return $misses
}

# Puts delay cells on the pins chosen for the misses; returns their count.
proc hold_mend_insert {misses round tag {margin 0}} {
  set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set count 0
  set taken [dict create]
  foreach {pin slack pins} $misses {
    set miss [expr {$margin - $slack + 5}]
    set cell [lindex $delay_cells [expr {min(3, int($miss / 12))}]]
    set need [expr {2 * $miss + 30}]
    set chosen ""
    set best_setup ""
    foreach candidate $pins {
      if {[regexp {^u_slice[0-9]+/} $candidate]} continue
      set setup [get_property [hold_mend_object $candidate] slack_max]
      if {$best_setup eq "" || $setup > $best_setup} {
        set best_setup $setup
      }
      if {$setup >= $need} {
        set chosen $candidate
        break
      }
    }
    # A path whose only top pin is a slice's input (one slice's scan_out
    # wired to the next one's scan_in) takes its delay cell at that pin.
    if {$chosen eq "" && $best_setup eq "" && [regexp {^u_slice[0-9]+/} $pin]} {
      set best_setup [get_property [hold_mend_object $pin] slack_max]
      if {$best_setup >= $need} {
        set chosen $pin
      }
    }
    if {$chosen eq ""} {
      puts [format "Hold mend: %s misses by %.1f ps, best setup on its path %s ps, left" \
        $pin $slack $best_setup]
      continue
    }
    if {[dict exists $taken $chosen]} continue
    dict set taken $chosen 1
    insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins [hold_mend_object $chosen] \
      -buffer_name hold_mend${tag}_${round}_$count -net_name hold_mend${tag}_net_${round}_$count
    incr count
  }
  return $count
}

# Parasitics are estimated again after each round from the source that the
# caller timed with. Estimated from placement at global route, rounds 1 to 3
# saw 1,000 misses where the routed estimate had 34 (run top-route-3).
proc hold_mend {rounds {parasitics placement} {margin 0}} {
  unset_dont_use [hold_mend_delay_cells]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set misses [hold_mend_misses $margin]
    if {![llength $misses]} break
    set count [hold_mend_insert $misses $round "" $margin]
    puts "Hold mend round $round: [expr {[llength $misses] / 3}] endpoints, $count delay cells"
    incr added $count
    if {!$count} break
    estimate_parasitics -$parasitics
  }
  set_dont_use [hold_mend_delay_cells]
  return $added
}
