# After the first global placement: scan stitching and crossbar bands
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
source $::env(TOP_FLOW_DIR)/crossbar_bands.tcl
crossbar_preplace
crossbar_source_preplace
slice_reset_preplace
slice_port_register_preplace
