# Setup repair on the legal placement
# The stock flow repairs no setup before the clock tree. The top's long
# crossbar and arbiter nets leave weak flops on long wires after global
# placement, so they are sized and buffered here, across both corners.
estimate_parasitics -placement

# Repeaters on the spine
# No wire runs more than 160 um without a repeater, just above the
# resizer's own optimum for its buffers (Floorplan and clocking in the
# specification).
repair_design -max_wire_length 160 -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 0
source $::env(TOP_FLOW_DIR)/region_adopt.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
