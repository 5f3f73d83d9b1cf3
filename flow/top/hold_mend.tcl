# Hold mending with delay cells
# repair_timing -hold can stop on a few endpoints and keep adding buffers
# that gain nothing there (RSZ-0064). Each endpoint still failing at the fast
# corner gets a delay cell right at its pin, sized by the miss, as long as
# its setup slack covers the delay several times over.
proc hold_mend {rounds} {
  set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  unset_dont_use [get_lib_cells [lmap cell $delay_cells {string cat */ $cell}]]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    sta::redirect_string_begin
    report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -format end -slack_max 0 -corner fast
    set text [sta::redirect_string_end]
    set misses {}
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)} $line -> pin slack]} {
        lappend misses $pin $slack
      }
    }
    if {![llength $misses]} break
    set count 0
    foreach {pin slack} $misses {
      set setup [expr {[get_property [get_pins $pin] slack_max] * 1e12}]
      set miss [expr {-$slack + 5}]
      set cell [lindex $delay_cells [expr {min(3, int($miss / 12))}]]
      if {$setup < 4 * $miss + 60} {
        puts [format "Hold mend: %s misses by %.1f ps with %.1f ps of setup, left" $pin $slack $setup]
        continue
      }
      insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins [get_pins $pin] \
        -buffer_name hold_mend_${round}_$count -net_name hold_mend_net_${round}_$count
      incr count
    }
    puts "Hold mend round $round: [expr {[llength $misses] / 2}] endpoints, $count delay cells"
    incr added $count
    if {!$count} break
    estimate_parasitics -placement
  }
  set_dont_use [get_lib_cells [lmap cell $delay_cells {string cat */ $cell}]]
  return $added
}
