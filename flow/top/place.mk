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
# Longest wire (um) without a repeater, at placement and at global route
# (Repeaters and layers in the specification)
export TOP_MAX_WIRE_LENGTH ?= 160
# Arbiter region (um), off at a width of 0. At 48 x 32 um (698 registers
# of 254 um2) the requests gained 17 ps after the tree, but global routing
# of top-route-10 ended with an overflow of 31 over the north slice row,
# so the flow leaves the arbiters to the placer (arbiter_region.tcl).
export TOP_ARBITER_WIDTH = 0
export TOP_ARBITER_HEIGHT = 32
