# ORFS configuration of the port slice gwf_slice
SLICE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(SLICE_FLOW)/../..)

export DESIGN_NAME = gwf_slice
export DESIGN_NICKNAME = gwf_slice
export PLATFORM = asap7

# Sources: the design's own list, or every file of SLICE_RTL when given
SLICE_JSON = $(PROJECT_ROOT)/designs/gwf_slice.json
ifeq ($(SLICE_RTL),)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_JSON)))
else
export VERILOG_FILES = $(SLICE_RTL)/gwf_pkg.sv \
  $(filter-out %/gwf_pkg.sv,$(sort $(wildcard $(SLICE_RTL)/*.sv)))
endif
export SDC_FILE = $(PROJECT_ROOT)/constraints/gwf_slice.sdc
export SLICE_SDC = $(SDC_FILE)

SLICE_MACROS = fakeregfile_64x64 fakeram7_256x32 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(SLICE_FLOW)/synth.tcl
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 960
# The registers of the pins that the top's arbiters read first drive their
# pins alone, beside equal registers for the slice's own logic. Both of each
# pair are kept (by their names in their own modules, since the keep comes
# before the flatten), so that synthesis does not merge them into one flop.
export SYNTH_KEEP_REGISTERS = req_dependent req_port req_vc req_head link_up \
  request_dependent request_port request_vc request_head link_up_local

# Corners for every OpenROAD step
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan, macros, pins and grid
export SLICE_UTILIZATION = 56
export SLICE_ASPECT = 113 71
export SLICE_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PRE_IO_PLACEMENT_TCL = $(SLICE_FLOW)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# Scan
export SLICE_SCAN_CHAINS = 16
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW)/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# The scan enable tree was repaired to the 320 ps limit itself and read
# 324.9 ps at FF after extraction (slice-signoff-6), so repair aims 20%
# under the slew limit and 10% under the capacitance limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/report_timing.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/report_timing.tcl

export SKIP_REPORT_METRICS = 1

# Clock tree, routing and finishing, hashed with those stages alone
include $(SLICE_FLOW)/backend.mk
