# Placement settings of gwf_top, included by config.mk
# Placement density
# The top's movable cells take about 3,100 um2 of the 31,700 um2 free, but
# at 0.45 global placement packed them at 40 to 58% into 10 um bins over the
# west half of the spine (x 100 to 190 um, up to 1.6 pins per um2) while
# the spine east of x 200 um stayed under 10%; detailed routing's last
# violations gather there (top-route-7 and top-route-8). At 0.33 the
# legalizer failed on cells left over slice 2 (top-route-9), which
# region_adopt.tcl now moves to the slice's edge first.
export PLACE_DENSITY = 0.33
# Legalization reach at placement, in sites and rows (region_adopt.tcl)
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 600}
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

# Depth of each crossbar band (um), 50 rows. At 10.8 um (40 rows, two
# rows between a bit's levels) detailed routing of top-route-15 left 98%
# of its markers in the bands after five rounds; at 13.5 um each level
# gets three rows.
export TOP_CROSSBAR_BAND = 13.5
# Longest wire (um) without a repeater, at placement and at global route
# (Repeaters and layers in the specification)
export TOP_MAX_WIRE_LENGTH ?= 160
# Arbiter region (um), off at a width of 0. At 48 x 32 um (698 registers
# of 254 um2) the requests gained 17 ps after the tree, but global routing
# of top-route-10 ended with an overflow of 31 over the north slice row,
# so the flow leaves the arbiters to the placer (arbiter_region.tcl).
export TOP_ARBITER_WIDTH = 0
export TOP_ARBITER_HEIGHT = 32
