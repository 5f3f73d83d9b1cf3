# Setup repair on the legal placement
# The stock flow repairs no setup before the clock tree. The top's long
# crossbar and arbiter nets leave weak flops on long wires after global
# placement, so they are sized and buffered here, across both corners.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0
source $::env(TOP_FLOW_DIR)/region_adopt.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
