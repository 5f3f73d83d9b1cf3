# Slew repair of the timing ECO by driver sizing
# The ECO starts from an incremental global route, which builds no new
# route trees, so it buffers nothing (RSZ-0074) and repairs slew by sizing
# the driver of each pin over the limit less a margin to the next larger
# cell of the same function and threshold voltage. A larger master keeps
# the pins and their order (AO21x1 to AO21x2, BUFx2 to BUFx3), and the
# cells that it overlaps are legalized afterwards. A pin whose driver is a
# slice's output or a port can't be helped by sizing: it gets a buffer of
# its own halfway along the straight line from the driver, placed by
# insert_buffer and legalized with the rest. On top-route-18 that was slice
# 1's xbar_out_data[48], which drove a load 100 um west of its pin (327.8 ps
# after sizing). The constraints set ps.

# Pins whose slew is over the Liberty limit less the margin (ps), at either
# corner, from OpenSTA's violator report
proc eco_slew_pins {margin} {
  set_max_transition [expr {320.0 - $margin}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# The driver's pin or port of a load pin's net, as an odb object; "" for
# none
proc eco_slew_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

# A buffer for one load pin, halfway from its net's driver (a slice's pin or
# a port); returns 1 when one was inserted
proc eco_slew_split {name count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
    return 0
  }
  set source [eco_slew_source $iterm]
  if {$source eq ""} {
    return 0
  }
  if {[catch {$source getAvgXY} place]} {
    # A port: the middle of its pins' box
    set box [$source getBBox]
    set place [list 1 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign $place found x0 y0
  if {!$found} {
    return 0
  }
  lassign [$iterm getAvgXY] found x1 y1
  if {!$found} {
    return 0
  }
  set x [expr {($x0 + $x1) / 2.0 / $dbu}]
  set y [expr {($y0 + $y1) / 2.0 / $dbu}]
  insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0] \
    -load_pins [get_pins $name] -location [list $x $y] \
    -buffer_name eco_slew_split_$count -net_name eco_slew_split_net_$count
  # insert_buffer adds a number to the names given, so the new buffer is
  # found as the load's new driver.
  set buffer [[eco_slew_source $iterm] getInst]
  lassign [$buffer getLocation] placed_x placed_y
  puts [format "ECO slew: %s buffered halfway from its driver by %s at (%.1f, %.1f) um" $name [$buffer getName] \
    [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}]]
  return 1
}

# The driving instance of a pin's net; "" for a port, a slice or no driver
proc eco_slew_driver {name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    return ""
  }
  if {[$iterm isOutputSignal]} {
    set inst [$iterm getInst]
  } else {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    set inst ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set inst [$other getInst]
      }
    }
    if {$inst eq ""} {
      return ""
    }
  }
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  return $inst
}

# Drive strength of an ASAP7 name, such as 2 for BUFx2 or 1.5 for x1p5
proc eco_slew_drive {name} {
  if {![regexp {^(.+)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(L|R|SL)$} $name -> base whole fraction fast vt]} {
    return ""
  }
  set drive $whole
  if {$fraction ne ""} {
    set drive [expr {$whole + double("0.[string range $fraction 1 end]")}]
  }
  return [list $base $drive $fast $vt]
}

# The next larger master of the same function and threshold voltage that
# the flow may use; "" when there is none
proc eco_slew_larger {master} {
  set parsed [eco_slew_drive [$master getName]]
  if {$parsed eq ""} {
    return ""
  }
  lassign $parsed base drive fast vt
  set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  set best ""
  set best_drive ""
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      set other_parsed [eco_slew_drive $other_name]
      if {$other_parsed eq ""} continue
      lassign $other_parsed other_base other_drive other_fast other_vt
      if {$other_base ne $base || $other_vt ne $vt || $other_drive <= $drive} continue
      if {[lsort [lmap mterm [$other getMTerms] { $mterm getName }]] ne $pins} continue
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $other_name]} {
          set barred 1
        }
      }
      if {$barred} continue
      if {$best eq "" || $other_drive < $best_drive} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# Rounds of sizing until no pin is over the limit less the margin; returns
# the number of cells sized. The search's own limit goes back to the
# Liberty limit afterwards.
proc eco_slew_upsize {margin rounds} {
  set sized 0
  set split 0
  for {set round 0} {$round < $rounds} {incr round} {
    set pins [eco_slew_pins $margin]
    if {![llength $pins]} break
    set drivers [dict create]
    set count 0
    foreach pin $pins {
      set inst [eco_slew_driver $pin]
      if {$inst eq ""} {
        if {[eco_slew_split $pin $split]} {
          incr split
          incr count
        } else {
          puts "ECO slew: $pin has no driver that can be sized or split, left"
        }
        continue
      }
      dict set drivers [$inst getName] $inst
    }
    dict for {name inst} $drivers {
      set larger [eco_slew_larger [$inst getMaster]]
      if {$larger eq ""} {
        puts "ECO slew: $name ([[$inst getMaster] getName]) has no larger master, left"
        continue
      }
      $inst swapMaster $larger
      incr count
    }
    puts "ECO slew round $round: [llength $pins] pins under [expr {320 - $margin}] ps missed, $count drivers sized up or split"
    incr sized $count
    if {!$count} break
  }
  set left [llength [eco_slew_pins $margin]]
  puts "ECO slew: $sized drivers sized up or split, $left pins left under [expr {320 - $margin}] ps"
  set_max_transition 320.0 [current_design]
  return $sized
}
