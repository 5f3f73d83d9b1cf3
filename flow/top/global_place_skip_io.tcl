# After the first global placement: scan stitching, crossbar bands with
# their placement blockages and the arbiter region
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
source $::env(TOP_FLOW_DIR)/crossbar_bands.tcl
crossbar_preplace
crossbar_source_preplace
slice_reset_preplace
slice_port_register_preplace
crossbar_blockages
source $::env(TOP_FLOW_DIR)/arbiter_region.tcl
arbiter_region
