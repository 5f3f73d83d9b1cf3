# ORFS configuration of the top level gwf_top
TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)

export DESIGN_NAME = gwf_top
export DESIGN_NICKNAME = gwf_top
export PLATFORM = asap7

# Sources: the top's own modules. The slice is read as a black box from its
# Liberty view, since slang stops at the SRAMs inside its unread RTL.
TOP_RTL ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES := $(shell $(TOP_FLOW)/rtl_files.sh $(TOP_RTL))
export SDC_FILE = $(PROJECT_ROOT)/constraints/gwf_top.sdc
export TOP_SDC = $(SDC_FILE)

# Slice abstract: LEF and one Liberty view per corner, and its GDS
TOP_SLICE_VIEWS ?= $(PROJECT_ROOT)/build/gwf_slice/abstract
TOP_SLICE_GDS ?= $(PROJECT_ROOT)/build/gwf_slice/final.gds
export ADDITIONAL_LEFS = $(TOP_SLICE_VIEWS)/gwf_slice.lef
export ADDITIONAL_LIBS = $(TOP_SLICE_VIEWS)/gwf_slice_slow.lib
export ADDITIONAL_GDS = $(TOP_SLICE_GDS)
export SYNTH_BLACKBOXES = gwf_slice
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/slice/synth.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 960
# One reset register per slice, beside that slice's reset tree, the copies
# of each output port's crossbar select, one for each segment of its band,
# and the grant register with the slices' copy of it. Synthesis would merge
# each into one flop, or a copy into its twin.
export SYNTH_KEEP_REGISTERS = slice_rst_n select grant_valid slice_grant_valid

# Corners for every OpenROAD step
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SLICE_VIEWS)/gwf_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SLICE_VIEWS)/gwf_slice_fast.lib

export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Clock tree and after
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl

export SKIP_REPORT_METRICS = 1

# Floorplan and placement settings, kept apart so that synthesis does not
# run again for them
include $(TOP_FLOW)/floorplan.mk
include $(TOP_FLOW)/place.mk
