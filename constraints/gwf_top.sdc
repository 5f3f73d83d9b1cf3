# gwf_top constraints (ps, fF) for the modes func, bist and shift
set_units -time ps -capacitance fF

# The flow runs without a mode: clocks as in func, with the mode pins left
# free so that shift and capture paths through the scan muxes and clock
# gates are timed and repaired too.
if {[info exists ::SIGNOFF_MODE]} {
  set top_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set top_mode $::env(SIGNOFF_MODE)
} else {
  set top_mode flow
}
if {$top_mode ni {func bist shift flow}} {
  error "gwf_top.sdc: unknown mode $top_mode"
}

# Clocks
if {$top_mode eq "shift"} {
  set clk_period 10000.0
  set hclk_period 10000.0
} else {
  set clk_period 960.0
  set hclk_period 2000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 29 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk hclk}]
}

# Mode pins
# Held by case analysis in each sign-off mode. scan_en stays free in shift,
# so that shift and capture are both timed and no clock gate is held open.
switch $top_mode {
  func {
    # Functional mode: no test, no BIST, scan muxes on the functional path
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports bist_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  bist {
    # Memory BIST at the core clock: the controller owns the SRAMs
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 1 [get_ports bist_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan test: resets forced inactive, BIST off
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports bist_mode]
  }
}

# On-chip variation
# The slice comes with slow and fast views, so it takes the same 5%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only and take 10%. They appear only when
# both levels are timed flat, since the slice abstract hides them.
foreach sram {fakeregfile_64x64 fakeram7_256x32 fakeram7_64x28} {
  set sram_cells [get_lib_cells -quiet */$sram]
  if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
  }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# clk ports: links and host engine
set core_outside [at_mean_arrival clk]
set link_inputs [get_ports {link*_in_*}]
set link_outputs [get_ports {link*_out_*}]
set_input_delay {*}$core_outside -max 384 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 384 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

set host_inputs [get_ports {host_in_valid host_in_head host_in_tail host_in_data* host_out_credit_* host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_valid host_out_head host_out_tail host_out_vc* host_out_data* host_qest_*}]
set_input_delay {*}$core_outside -max 528 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 528 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# Test ports
# The tester drives and samples them on clk. In shift, half of its period is
# left outside (5 ns). In func and bist the test pins are static, so inputs
# and scan_out keep 10% outside, enough for the pin. Their paths there end
# only at scan inputs and at scan muxes that case analysis holds, and a scan
# input into an hclk register falls under the crossing bound below, which
# counts the reference register's clock latency into the input delay. The
# flow gives the test ports no outside delay.
set test_inputs [get_ports {scan_in* scan_en test_mode bist_mode}]
set test_outputs [get_ports scan_out*]
set test_delay [expr {$top_mode eq "flow" ? 0.0 : ($top_mode eq "shift" ? 0.5 : 0.1) * $clk_period}]
set_input_delay {*}$core_outside -max $test_delay $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max $test_delay $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs

# The flow gives the mode pins shift's budget. scan_en changes only while
# shifting at the tester's 10 ns period, with half of it outside, and
# test_mode and bist_mode are constant in every sign-off mode. Timed at the
# core period they sent repair after paths that no mode has (scan_en into
# slice 5 at -155.1 ps in global route, run top-route-4). Sign-off's shift
# mode times the same paths at the real period. The hold check stays on the
# launching edge.
if {$top_mode eq "flow"} {
  set mode_inputs [get_ports {scan_en test_mode bist_mode}]
  set_multicycle_path -setup 5 -from $mode_inputs
  set_multicycle_path -hold 4 -from $mode_inputs
}

# Fanout for the flow's repair
# The host port's entry write enables came out of placement as one buffer
# per enable driving 62 loads. Routed, each net ran as a chain through its
# loads, 3.0 kOhm from the driver to the far end, which cost 75 ps of wire
# and a 227 ps slew at SS (top-route-17: setup -43.7 ps at sign-off, every
# miss on host_in_valid into the entries). The flow's repair splits any net
# of more than 32 loads into local buffered groups. Sign-off checks no
# fanout.
if {$top_mode eq "flow"} {
  set_max_fanout 32 [current_design]
}

# hclk ports: AHB-Lite
set bus_outside [at_mean_arrival hclk]
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set bus_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$bus_outside -max 1000 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max 1000 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# Resets
# rst_n and hresetn are asynchronous and enter only two-flop synchronizers.
# Their delay to the first stage is bounded by one core period, and hold is
# not checked because the synchronizer absorbs any arrival.
set reset_ports [get_ports {rst_n hresetn}]
set_max_delay 960 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# AHB clock crossing
# Outside shift, hclk and clk are asynchronous. The request and acknowledge
# toggles pass two-flop synchronizers, and the request and response words
# are held stable while their toggle crosses. The bound keeps every bit of a
# word within one core period of the others, and hold is meaningless across
# unrelated clocks. In shift both clocks come from one tester source, and
# these paths are ordinary synchronous paths.
# The flow, which has no mode, keeps shift's hold check on these paths as a
# minimum delay of zero between the clocks' edges, so that its hold repair
# sees them: judged in func alone they missed hold in shift by up to
# 49.3 ps at FF (run top-route-2).
if {$top_mode ne "shift"} {
  set_max_delay 960 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
  set_max_delay 960 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
  if {$top_mode eq "flow"} {
    set_min_delay 0 -from [get_clocks hclk] -to [get_clocks clk]
    set_min_delay 0 -from [get_clocks clk] -to [get_clocks hclk]
    # The mode pins keep shift's budget into hclk registers too. A bound
    # from a port comes before one from a clock; without this one the
    # crossing bound replaced their multicycle, and test_mode into the AHB
    # read data drew repair at -15.5 ps (top-route-8) on a path that every
    # sign-off mode holds constant or times at the tester's period.
    set_max_delay [expr {5 * $clk_period}] -ignore_clock_latency -from $mode_inputs \
      -to [get_clocks hclk]
  } else {
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
  }
}
