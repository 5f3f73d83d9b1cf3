# Floorplan settings of gwf_top, included by config.mk
# Die and slice rows from the slice's own size. The spine carries every
# crossbar input along its length, about 1,830 wires across each cut. At
# 50 um global routing overflowed on its horizontal layers. At 70 um it
# still overflowed in the gcell columns of the M5 supply straps, every
# 10.8 um, where the M2 to M5 via stacks leave about 25 horizontal tracks a
# gcell, and around the host's multiplexer.
export TOP_SPINE_HEIGHT = 80
export TOP_SLICE_CHANNEL = 10
export TOP_WEST_COLUMN = 20
export TOP_OUTER_STRIP = 1.62
export TOP_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/slice/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/slices.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/west_column.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
