# ORFS configuration of gwf_top from the clock tree on
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export TOP_SLICE_VIEWS

# Clock tree
# BUFx12 throughout for the top's registers. The slices' clk pins are taken
# off before the tree is built and fed from the spine trunk afterwards.
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L

# Routing settings, kept apart so that the tree is not built again for them
include $(TOP_FLOW)/route.mk
