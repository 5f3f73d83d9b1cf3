# Placement settings of gwf_top, included by config.mk
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
# The routability mode estimates each net's wires spread over its bounding
# box, and the crossbar's input nets each span the whole spine. With the
# multiplexers in their bands it kept inflating cells for twelve rounds
# without settling, so global routing judges the crossbar instead.
export GPL_ROUTABILITY_DRIVEN = 0
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
export TOP_FLOW_DIR = $(TOP_FLOW)
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/region_adopt.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl

# Scan: 32 chains stitched by location after the first global placement,
# then the crossbar multiplexers placed in their bands
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/global_place_skip_io.tcl

export TOP_CROSSBAR_BAND = 10.8
