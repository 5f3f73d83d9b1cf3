# Flat timing of gwf_top with every slice copy, one mode and corner per session
# Usage: FLAT_MODE=func|bist|shift FLAT_CORNER=slow|fast sta -no_init -threads 4 -exit scripts/flat_timing.tcl
# Optional: FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_SLICE_NETLIST, FLAT_SLICE_SPEF, FLAT_OUT,
# FLAT_MECHANICS=1 (allows a top without parasitics, and never passes), FLAT_SPLIT=1
# (adds the delay split tables of scripts/path_split.tcl to the log).

proc flat_fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

if {[catch {

set mode [setting FLAT_MODE ""]
set corner [setting FLAT_CORNER ""]
if {$mode ni {func bist shift}} {
  flat_fail "FLAT_MODE must be func, bist or shift, not '$mode'"
}
switch $corner {
  slow { set kit_corner SS }
  fast { set kit_corner FF }
  default { flat_fail "FLAT_CORNER must be slow or fast, not '$corner'" }
}
set mechanics [expr {[setting FLAT_MECHANICS 0] eq "1"}]

set top_netlist [setting FLAT_TOP_NETLIST build/signoff_top/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF build/signoff_top/parasitics/$kit_corner.spef]
set slice_netlist [setting FLAT_SLICE_NETLIST build/gwf_slice/final.v]
set slice_spef [setting FLAT_SLICE_SPEF build/gwf_slice/abstract/gwf_slice_$corner.spef]
set out [setting FLAT_OUT build/flat]
set report $out/flat_${mode}_$corner.rpt

# Inputs
foreach input [list $top_netlist $slice_netlist $slice_spef] {
  if {![file exists $input]} {
    flat_fail "$mode $corner: $input not found"
  }
}
if {![file exists $top_spef]} {
  if {!$mechanics} {
    flat_fail "$mode $corner: top parasitics $top_spef not found"
  }
  set top_spef ""
}
file mkdir $out

# Liberty of the corner
# Every Vt flavour is read, since the two levels may differ in the mix. The
# 250407 issue of one fast library would replace cells of the 211120 one.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  set found [glob -nocomplain $nldm/asap7sc7p5t_*_${vt}_${kit_corner}_nldm_2\[12\]*.lib*]
  if {[llength $found] != 5} {
    flat_fail "$mode $corner: expected 5 $vt libraries at $kit_corner, found [llength $found]"
  }
  lappend libraries {*}$found
}
set srams {fakeregfile_64x64 fakeram7_256x32 fakeram7_64x28}
foreach sram $srams {
  lappend libraries $nldm/$sram.lib
}
foreach library $libraries {
  read_liberty $library
}

# Both levels
read_verilog $slice_netlist
read_verilog $top_netlist
link_design gwf_top
set slices [get_cells -quiet -filter "ref_name == gwf_slice" u_slice*]
if {[llength $slices] != 6} {
  flat_fail "$mode $corner: [llength $slices] slice instances linked, 6 expected"
}
if {[llength [get_cells -quiet -hierarchical -filter "ref_name == fakeram7_256x32"]] != 6} {
  flat_fail "$mode $corner: the slices are not linked to their netlist (no route table SRAMs)"
}

# Parasitics, ahead of the constraints as in sign-off, because the port
# budgets count from the propagated clock at the registers. They are read
# again after the constraints, since a load set later is timed wrongly
# until then.
proc flat_parasitics {} {
  upvar top_spef top_spef slices slices slice_spef slice_spef
  if {$top_spef ne ""} {
    read_spef $top_spef
  }
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
  }
}
flat_parasitics

# Constraints of the mode
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/gwf_top.sdc
set_propagated_clock [all_clocks]

# Derates, restated for the flat view
# The top's constraints derate the SRAMs' delays only. Their setup and hold
# checks take the same 10% here, as in the slice's own sign-off.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach sram $srams {
  set sram_cells [get_lib_cells */$sram]
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_check $sram_cells
}
flat_parasitics

# Slack
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
if {abs($setup_wns) > 1e9 || abs($hold_wns) > 1e9} {
  flat_fail "$mode $corner: no constrained path (setup $setup_wns, hold $hold_wns)"
}

# Report
set summary [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $setup_wns $setup_tns $hold_wns $hold_tns]
set channel [open $report w]
puts $channel "Flat timing, mode $mode, corner $corner ($kit_corner)"
puts $channel "top netlist $top_netlist"
puts $channel "top parasitics [expr {$top_spef eq "" ? "none (mechanics run)" : $top_spef}]"
puts $channel "slice netlist $slice_netlist"
puts $channel "slice parasitics $slice_spef on [llength $slices] instances"
puts $channel $summary
puts $channel "Endpoint classes below count the top's ports as part of the top."
close $channel
report_parasitic_annotation > $out/flat_${mode}_${corner}_annotation.rpt

# Startpoint regions
# Each region is searched on its own. Its start is then fixed, so the class
# of a path follows from its endpoint alone, and the worst path that the
# search keeps at an endpoint is also the worst of that endpoint's class.
set slice_names [lmap slice $slices { get_full_name $slice }]
set regions {}
foreach name $slice_names {
  dict set regions $name [get_cells $name/*]
}
dict set regions top [concat [get_cells -filter "ref_name != gwf_slice" *] [all_inputs -no_clocks]]

proc endpoint_region {pin_name slice_names} {
  foreach name $slice_names {
    if {[string first $name/ $pin_name] == 0} {
      return $name
    }
  }
  return top
}

proc path_class {start end} {
  if {$start eq $end} {
    return [expr {$start eq "top" ? "inside the top" : "inside a slice"}]
  }
  if {$start eq "top"} {
    return "top to slice"
  }
  return [expr {$end eq "top" ? "slice to top" : "slice to slice"}]
}

# Worst endpoints of each class
# Only pins and slacks are kept from one search to the next, because
# keeping the path objects crashed the timer. Each class's worst path is
# searched again to be reported.
set classes {"inside a slice" "inside the top" "slice to slice" "slice to top" "top to slice"}
foreach {delay title wns} [list max setup $setup_wns min hold $hold_wns] {
  set worst {}
  dict for {region objects} $regions {
    foreach end [sta::find_timing_paths -path_delay $delay -from $objects \
                   -group_path_count 100000000 -endpoint_path_count 1] {
      set endpoint [$end pin]
      set class [path_class $region [endpoint_region [get_full_name $endpoint] $slice_names]]
      set slack [expr {[$end slack] * 1e12}]
      if {![dict exists $worst $class $endpoint] || $slack < [lindex [dict get $worst $class $endpoint] 0]} {
        dict set worst $class $endpoint [list $slack [get_property $end startpoint]]
      }
    }
  }

  set class_wns 1e30
  foreach class $classes {
    set channel [open $report a]
    puts $channel "\nWorst $title endpoints $class"
    if {![dict exists $worst $class]} {
      puts $channel "  no path"
      close $channel
      continue
    }
    set ranked [lsort -real -index 1 [lmap {endpoint entry} [dict get $worst $class] {
      list $endpoint {*}$entry
    }]]
    set class_wns [expr {min($class_wns, [lindex $ranked 0 1])}]
    puts $channel [format "  %d endpoints, worst %.1f ps" [llength $ranked] [lindex $ranked 0 1]]
    puts $channel [format "  %10s  %s" "slack (ps)" "endpoint, startpoint"]
    foreach entry [lrange $ranked 0 9] {
      lassign $entry endpoint slack start
      puts $channel [format "  %10.1f  %s, %s" $slack [get_full_name $endpoint] [get_full_name $start]]
    }
    close $channel
    lassign [lindex $ranked 0] endpoint slack start
    report_checks -path_delay $delay -from $start -to $endpoint -fields {slew cap fanout} -digits 1 >> $report
  }

  # Every path must fall in one class. A worst slack outside them means a
  # start that no region holds, such as a clock port driving data.
  if {abs($class_wns - $wns) > 0.05} {
    flat_fail "$mode $corner: the classes' worst $title slack [format %.1f $class_wns] ps is not the design's [format %.1f $wns] ps"
  }
}

# Delay split of the worst boundary paths, on request
if {[setting FLAT_SPLIT 0] eq "1"} {
  set split_view flat
  source scripts/path_split.tcl
}

set verdict [expr {$setup_wns < 0 || $hold_wns < 0 || $mechanics ? "FAIL" : "PASS"}]
set note [expr {$mechanics ? " (mechanics run, top parasitics [expr {$top_spef eq "" ? "absent" : "read"}])" : ""}]
puts "FLAT TIMING $verdict $mode $corner: $summary$note, report $report"
exit [expr {$verdict eq "PASS" ? 0 : 1}]

} message]} {
  flat_fail "$message"
}
