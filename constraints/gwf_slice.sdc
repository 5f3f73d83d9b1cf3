# gwf_slice constraints (ps, fF) for the modes func, bist and shift
set_units -time ps -capacitance fF

if {[info exists ::SIGNOFF_MODE]} {
  set slice_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set slice_mode $::env(SIGNOFF_MODE)
} else {
  set slice_mode func
}

# clk
# The slice has no mode pin: bist_active and scan_en stay free in every mode,
# so the BIST collar, shift and capture paths are all timed at each period.
if {$slice_mode eq "shift"} {
  set period 10000.0
} else {
  set period 960.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 29 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10%, on their setup
# time too.
foreach sram {fakeregfile_64x64 fakeram7_256x32 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$sram]
}

# Boundary drivers and loads
# The timing views are written without the driving cell, because
# write_timing_model would add its delay to every arc of the view.
if {![info exists ::slice_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# The top's first repeater of a crossbar output bit sat behind 15.5 fF of
# wire, and a request bit fans out to seven arbiters at about 30 fF, where
# 5 fF had left the slice's drivers slewing 104 ps (top-route-5).
set_load 15 [get_ports xbar_out_*]
set_load 30 [get_ports req_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port delays, as a share of the period outside the slice
# The minimum input delay is in ps, because the top's shortest paths do not
# scale with the shift period.
proc slice_input {share ports {earliest 0}} {
  upvar outside outside period period
  set_input_delay {*}$outside -max [expr {$share * $period}] $ports
  set_input_delay {*}$outside -min $earliest $ports
}
proc slice_output {share ports} {
  upvar outside outside period period
  set_output_delay {*}$outside -max [expr {$share * $period}] $ports
  set_output_delay {*}$outside -min 0 $ports
}

# Link, outer edge
# The minimum input delay is negative, because the top balances the slices'
# registers with its own at SS alone. At FF they came about 40 ps after the
# top's mean, and the 5% derate on the top's part of their clock adds more,
# which flat timing read as -27.0 ps on link 3 (run top-route-3). The top
# now clocks the slices 30 ps ahead of its own registers at SS, about 20 ps
# at FF (its clock lead), so the window is 20 ps narrower. At -50 the
# slice's hold repair put three HB4 cells of 78 to 92 ps at SS on
# link_in_valid, which the top then read as -14.6 ps of setup (global
# route of top-route-11).
slice_input 0.40 [get_ports link_in_*] -30
slice_output 0.40 [get_ports link_out_*]

# Crossbar
# The port registers sit at the spine edge, so the slice needs only its
# clock-to-output and pin buffers on one side and an input buffer and setup on
# the other. The top keeps half the cycle for the spine and the 7:1
# multiplexer. xbar_in_valid also enables the clock gate of the receive
# stage, whose CLK pin is about 170 ps ahead of the registers, so it keeps
# 35%. The minimum delays are the top's shortest crossbar paths at the fast
# corner, less 20 ps, so the slice puts no delay cells on them.
slice_output 0.78 [get_ports xbar_out_*]
slice_input 0.72 [get_ports xbar_in_data*] 20
slice_input 0.72 [get_ports xbar_in_vc*] 30
slice_input 0.65 [get_ports xbar_in_valid] 70
slice_input 0.72 [get_ports {xbar_in_head xbar_in_tail}] 95

# Switch request and grant
# The top's arbiter decides within the request's cycle, and the grant drives
# the staging buffer's read address here, so each side keeps 75% where its
# logic is.
slice_output 0.75 [get_ports {req_valid req_tail}]
slice_input 0.25 [get_ports grant_valid] 50

# The top's arbiters read these pins first, through the eligibility
# tables and the arbiter into the grant's state, and at 0.75 and 0.65 they
# reached the top 165 to 203 ps after the clock (layout-marks-1b). Their
# registers drive the pins alone, so they are held to the clock-to-output,
# the pin's driver and the slice's clock insertion. At 0.85 the slice
# reached them 143 ps after its mean clock arrival and missed by 28 ps
# (layout-pins-1).
slice_output 0.80 [get_ports {req_dependent req_port req_vc req_head link_up}]

# Link state, credits and control flits toward the top
slice_output 0.65 [get_ports {tx_credit_* ctrl_*}]

# Update lanes and time stamp
slice_input 0.60 [get_ports {upd_* stamp stamp_epoch}]

# Register access
slice_input 0.60 [get_ports {cfg_valid cfg_write cfg_addr cfg_wdata}]
slice_output 0.65 [get_ports {cfg_ack cfg_error cfg_rdata}]

# Memory BIST
slice_input 0.60 [get_ports {bist_active bist_clear bist_write bist_read bist_addr bist_data bist_compare bist_expect}] 15
slice_output 0.65 [get_ports bist_fail]

# Static slice number, reset and scan
# slice_id is tied at the top, so only the tie cell stands outside. Reset and
# scan enable reach every flop here, so their trees get 70% of the cycle.
slice_input 0.10 [get_ports slice_id]
slice_input 0.30 [get_ports {rst_n scan_en}]
slice_input 0.60 [get_ports scan_in]
slice_output 0.65 [get_ports scan_out]

# SRAM setup margin in the flow
# The SRAMs have a typical view only, and their functional inputs must keep
# 48 ps of setup slack at SS. The flow times the paths into them with that
# much more uncertainty, so that repair leaves the margin, and
# scripts/check_sram_margin.tcl reads it on the routed slice. Sign-off and
# the timing views keep the clock's own 29 ps.
if {![info exists ::SIGNOFF_MODE] && ![info exists ::env(SIGNOFF_MODE)] && ![info exists ::slice_views]} {
  set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] \
    -filter "direction == input && name =~ *clk"]
  set_clock_uncertainty -setup [expr {29 + 48}] $sram_clock_pins
}
