# After the first global placement: scan stitching, crossbar bands and the
# arbiter region
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
source $::env(TOP_FLOW_DIR)/crossbar_bands.tcl
crossbar_preplace
crossbar_source_preplace
slice_reset_preplace
slice_port_register_preplace
source $::env(TOP_FLOW_DIR)/arbiter_region.tcl
arbiter_region
