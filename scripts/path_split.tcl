# Delay split of the worst paths of each boundary class, for the top or flat
# Usage: SPLIT_CORNER=slow|fast openroad -no_init -no_splash -threads 4 -exit scripts/path_split.tcl
# Flat: FLAT_SPLIT=1 in a run of scripts/flat_timing.tcl, which sources this file.

proc split_fail {message} {
  puts "PATH SPLIT FAIL: $message"
  exit 1
}

if {[catch {

# Top with the slice's abstract, as sign-off loads it
# The database must come through openroad. The port budgets' reference
# register is then chosen without the slices' clock pins, as in sign-off.
if {![info exists split_view]} {
  set split_view top
  if {[info commands ::ord::get_db] eq ""} {
    split_fail "the top view runs under openroad"
  }
  set corner [expr {[info exists ::env(SPLIT_CORNER)] ? $::env(SPLIT_CORNER) : ""}]
  switch $corner {
    slow { set kit_corner SS }
    fast { set kit_corner FF }
    default { split_fail "SPLIT_CORNER must be slow or fast, not '$corner'" }
  }
  set mode func
  set signoff_run build/signoff_top
  set top_database $signoff_run/layout/final.odb
  set top_spef $signoff_run/parasitics/$kit_corner.spef
  set slice_library build/gwf_slice/abstract/gwf_slice_$corner.lib
  set constraints [expr {[info exists ::env(SPLIT_SDC)] ? $::env(SPLIT_SDC) : "constraints/gwf_top.sdc"}]
  foreach input [list $top_database $top_spef $slice_library $constraints] {
    if {![file exists $input]} {
      split_fail "$input not found"
    }
  }

  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    set found [glob -nocomplain $nldm/asap7sc7p5t_*_${vt}_${kit_corner}_nldm_2\[12\]*.lib*]
    if {[llength $found] != 5} {
      split_fail "expected 5 $vt libraries at $kit_corner, found [llength $found]"
    }
    foreach library $found {
      read_liberty $library
    }
  }
  read_liberty $slice_library
  read_db $top_database

  # Parasitics before and after the constraints, as in sign-off. The port
  # budgets take their reference register from routed clock arrivals. The
  # constraints ask for those arrivals before they set the port loads, and
  # the timer keeps the nets it reduced then, so the second read lets the
  # loads count.
  read_spef $top_spef
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]
  read_spef $top_spef
  puts "Top at sign-off: $top_database, $top_spef, $slice_library, $constraints, mode $mode"
} else {
  puts "Flat: $top_netlist, $top_spef, $slice_netlist, $slice_spef, mode $mode"
}
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
set count 10

# Objects
set slices [get_cells -filter "ref_name == gwf_slice" u_slice*]
if {[llength $slices] != 6} {
  split_fail "[llength $slices] slice instances, 6 expected"
}
set slice_names [lmap slice $slices { get_full_name $slice }]
if {$split_view eq "top"} {
  set slice_ends $slices
} else {
  set slice_ends [concat {*}[lmap name $slice_names { get_cells $name/* }]]
}
set top_cells [get_cells -filter "ref_name != gwf_slice" *]
set crossbar_out [get_pins u_slice*/xbar_out_*]
set crossbar_in [get_pins u_slice*/xbar_in_*]
set scan_pins [get_pins {u_slice*/scan_in* u_slice*/scan_out*}]
set other_pins {}
foreach pin [get_pins u_slice*/*] {
  if {![regexp {/(xbar_out_|xbar_in_|scan_in|scan_out|clk$|VDD$|VSS$)} [get_full_name $pin]]} {
    lappend other_pins $pin
  }
}

# Ports
set port_groups {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
  switch -glob $name {
    link*      { set group link }
    host_*     -
    ahb_*      -
    rst_n      -
    hresetn    { set group host }
    scan_*     -
    test_mode  -
    bist_mode  { set group test }
    default    { split_fail "port $name is in no class" }
  }
  dict lappend port_groups $group,$direction $port
}
proc port_searches {args} {
  set searches {}
  foreach {key side} $args {
    if {[dict exists $::port_groups $key]} {
      lappend searches [list $side [dict get $::port_groups $key]]
    }
  }
  return $searches
}

# Classes
# Each class is the union of a few searches. A search keeps the worst path
# of each endpoint that it reaches, so the class's worst endpoints are among
# the first ones of its searches.
set crossbar [list [list -from $slice_ends -through $crossbar_out -through $crossbar_in -to $slice_ends]]
set boundary [concat [list \
  [list -from $slice_ends -through $other_pins -to $slice_ends] \
  [list -from $slice_ends -through [concat $other_pins $crossbar_out] -to $top_cells] \
  [list -from $top_cells -through [concat $other_pins $crossbar_in] -to $slice_ends]] \
  [port_searches link,in -from link,out -to]]
set host [port_searches host,in -from host,out -to]
set test [concat [list [list -through $scan_pins]] [port_searches test,in -from test,out -to]]
set top_internal [list [list -from $top_cells -to $top_cells]]
set classes [list \
  "crossbar, slice xbar_out to slice xbar_in" $crossbar \
  "other slice to slice and slice to top boundary paths" $boundary \
  "host, AHB and reset ports" $host \
  "scan and test ports" $test \
  "inside the top" $top_internal]

# Report rows
set report_options {-format full_clock_expanded -fields {input_pin} -digits 3 -no_line_splits}
sta::parse_report_path_options report_checks report_options full 0

proc region {name} {
  foreach slice $::slice_names {
    if {[string first $slice/ $name] == 0} {
      return $slice
    }
  }
  return top
}

# The increment of a row belongs to the pin's level for a cell arc, and to
# the top for a wire that leaves or enters a slice.
proc row_region {name previous directions} {
  set here [region $name]
  if {[dict exists $directions $name] && [dict get $directions $name] eq "input" && [region $previous] ne $here} {
    return top
  }
  return $here
}

proc split_path {end check} {
  set directions {}
  set clock_pins {}
  set paths [list [$end path]]
  if {[$end target_clk_path] ne "NULL"} {
    lappend paths [$end target_clk_path]
  }
  foreach path $paths {
    foreach pin [$path pins] {
      dict set directions [get_full_name $pin] [sta::pin_direction $pin]
      if {[sta::is_clock $pin]} {
        dict set clock_pins [get_full_name $pin] 1
      }
    }
  }
  set endpoint [get_full_name [$end pin]]
  set start_region [region [get_full_name [get_property $end startpoint]]]
  set end_region [region $endpoint]

  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]

  foreach column {launch_clock slice_launch top slice_capture capture_clock crpr uncertainty} {
    set $column 0.0
  }
  set section launch
  set launch_edge 0.0
  set capture_edge 0.0
  set bound ""
  set clock_part 1
  # Rows ahead of an input delay clock its reference register
  set reference [string match "*input external delay*" $text]
  set seen_top 0
  set previous ""
  set reported ""
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^-+$|^(Startpoint|Endpoint|Path Group|Path Type):|^\s+\(|^\s*Delay\s+Time\s+Description} $line]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(data arrival time|data required time)$} $line -> time label]} {
      if {$section eq "launch" && $label eq "data arrival time"} {
        set section capture
      } elseif {$section eq "capture" && $label eq "data required time"} {
        set section summary
      }
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> reported]} {
      continue
    }
    if {$section eq "summary" && $reported ne "" && $line eq "Time Borrowing Information"} {
      break
    }
    if {$section eq "summary"} {
      error "unparsed line after the required time: $line"
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(.*\S)\s*$} $line -> increment time label]} {
      error "unparsed line: $line"
    }
    switch -regexp -matchvar match -- $label {
      {^clock \S+ \((rise|fall) edge\)$} {
        set ${section}_edge $time
      }
      {^(clock source latency|clock network delay \((ideal|propagated)\)|input external delay)$} {
        if {$label eq "input external delay"} {
          set reference 0
        }
        if {$section eq "launch"} {
          set launch_clock [expr {$launch_clock + $increment}]
        } else {
          set capture_clock [expr {$capture_clock + $increment}]
        }
      }
      {^clock uncertainty$} {
        set uncertainty [expr {$check eq "setup" ? -$increment : $increment}]
      }
      {^clock reconvergence pessimism$} {
        set crpr [expr {$check eq "setup" ? $increment : -$increment}]
      }
      {^time given to startpoint$} {
        set launch_clock [expr {$launch_clock + $increment}]
      }
      {^(library (setup|hold) time|output external delay|data check (setup|hold) time|clock gating (setup|hold) time|(recovery|removal) time|time borrowed from endpoint)$} {
        set slice_capture [expr {$slice_capture - $increment}]
      }
      {^(max_delay|min_delay)$} {
        set bound $increment
      }
      {^(\S+) \(.*\)$} {
        set name [lindex $match 1]
        set where [row_region $name $previous $directions]
        if {$section eq "capture"} {
          if {$where ne "top" && $where eq $end_region} {
            set slice_capture [expr {$slice_capture - $increment}]
          } else {
            set capture_clock [expr {$capture_clock + $increment}]
          }
        } elseif {$reference} {
          set launch_clock [expr {$launch_clock + $increment}]
        } elseif {$clock_part && [dict exists $clock_pins $name]} {
          if {$where ne "top" && $where eq $start_region} {
            set slice_launch [expr {$slice_launch + $increment}]
          } else {
            set launch_clock [expr {$launch_clock + $increment}]
          }
        } elseif {$where eq "top"} {
          set clock_part 0
          set top [expr {$top + $increment}]
          set seen_top 1
        } elseif {!$seen_top && $where eq $start_region} {
          set clock_part 0
          set slice_launch [expr {$slice_launch + $increment}]
        } else {
          set clock_part 0
          set slice_capture [expr {$slice_capture + $increment}]
        }
        set previous $name
      }
      default {
        error "unparsed line: $line"
      }
    }
  }
  if {$reported eq "" || $section ne "summary" || $clock_part} {
    error "incomplete report of the path to $endpoint"
  }

  # Sum check
  set span [expr {$bound ne "" ? $bound : $capture_edge - $launch_edge}]
  set data [expr {$launch_clock + $slice_launch + $top + $slice_capture}]
  if {$check eq "setup"} {
    set sum [expr {$span + $capture_clock + $crpr - $uncertainty - $data}]
  } else {
    set sum [expr {$data - $span - $capture_clock + $crpr - $uncertainty}]
  }
  set slack [expr {[$end slack] * 1e12}]
  if {abs($sum - $reported) > 0.1 || abs($slack - $reported) > 0.01} {
    error [format "the split of the path to %s sums to %.3f ps, the timer reads %.3f ps" $endpoint $sum $slack]
  }
  return [list $endpoint [get_full_name [get_property $end startpoint]] \
    $launch_clock $slice_launch $top $slice_capture $capture_clock $crpr $uncertainty $slack]
}

proc print_table {rows} {
  set header {endpoint startpoint "launch clock" "slice launch" "top" "slice capture" "capture clock" CRPR uncertainty slack}
  set lines [list $header]
  foreach row $rows {
    lappend lines [concat [lrange $row 0 1] [lmap value [lrange $row 2 end] { format %.1f [expr {abs($value) < 0.05 ? 0.0 : $value}] }]]
  }
  set widths [lmap column $header { string length $column }]
  foreach line $lines {
    set widths [lmap width $widths cell $line { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  puts $rule
  set first 1
  foreach line $lines {
    set cells {}
    set column 0
    foreach cell $line width $widths {
      set align [expr {$column < 2 ? "-" : ""}]
      lappend cells [format %${align}*s $width $cell]
      incr column
    }
    puts [string trimright [join $cells "  "]]
    if {$first} {
      puts $rule
      set first 0
    }
  }
  puts $rule
}

# Tables
puts "Worst $check paths, $count per class, in ps\n"
foreach {title searches} $classes {
  set worst {}
  foreach search $searches {
    foreach end [sta::find_timing_paths -path_delay $delay {*}$search -group_path_count $count -endpoint_path_count 1] {
      set row [split_path $end $check]
      set endpoint [lindex $row 0]
      if {![dict exists $worst $endpoint] || [lindex $row end] < [lindex [dict get $worst $endpoint] end]} {
        dict set worst $endpoint $row
      }
    }
  }
  puts $title
  if {![dict size $worst]} {
    puts "no path\n"
    continue
  }
  print_table [lrange [lsort -real -index end [dict values $worst]] 0 [expr {$count - 1}]]
  puts ""
}

} message]} {
  split_fail $message
}
