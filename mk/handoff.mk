# Hand-off views of both levels, included by the top Makefile from the project root.

HANDOFF_SLICE_BUILD ?= build/gwf_slice
HANDOFF_TOP_BUILD ?= build/gwf_top
HANDOFF_TOP_SIGNOFF ?= build/signoff_top
HANDOFF_OUT ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_PYTHON ?= $(PYTHON_EXE)

HANDOFF_SLICE_VIEWS = $(HANDOFF_SLICE_BUILD)/abstract
HANDOFF_PARASITICS = $(HANDOFF_TOP_SIGNOFF)/parasitics
HANDOFF_MODES = func bist shift
HANDOFF_SCRIPTS = scripts/handoff_sdc.tcl scripts/handoff_top_views.tcl scripts/handoff_gds.py \
  scripts/handoff_manifest.py
HANDOFF_INPUTS = $(addprefix $(HANDOFF_SLICE_BUILD)/,final.odb final.gds final.v final.key views.key) \
  $(HANDOFF_SLICE_VIEWS)/gwf_slice.lef \
  $(foreach corner,$(SLICE_CORNERS),$(HANDOFF_SLICE_VIEWS)/gwf_slice_$(corner).lib \
    $(HANDOFF_SLICE_VIEWS)/gwf_slice_$(corner).spef) \
  $(addprefix $(HANDOFF_TOP_BUILD)/,final.odb final.gds final.v final.key) \
  $(addprefix $(HANDOFF_PARASITICS)/,SS.spef TT.spef FF.spef) $(HANDOFF_TOP_SIGNOFF)/report.json \
  constraints/gwf_slice.sdc constraints/gwf_top.sdc flow/slice/config.mk flow/top/config.mk \
  mk/handoff.mk $(HANDOFF_SCRIPTS)

# OpenROAD sessions through ORFS, for each level's libraries and corners.
# Their logs go under the hand-off folder, away from the levels' builds.
HANDOFF_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(abspath $(HANDOFF_OUT))/orfs \
  NUM_CORES=$(HANDOFF_THREADS) run
HANDOFF_SLICE_ORFS = $(HANDOFF_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk FLOW_VARIANT=handoff \
  HANDOFF_DB=$(abspath $(HANDOFF_SLICE_BUILD))/final.odb \
  HANDOFF_SPEF_SLOW=$(abspath $(HANDOFF_SLICE_VIEWS))/gwf_slice_slow.spef \
  HANDOFF_SPEF_FAST=$(abspath $(HANDOFF_SLICE_VIEWS))/gwf_slice_fast.spef \
  HANDOFF_SDC_IN=$(CURDIR)/constraints/gwf_slice.sdc
HANDOFF_TOP_ORFS = $(HANDOFF_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk FLOW_VARIANT=handoff \
  TOP_SLICE_VIEWS=$(abspath $(HANDOFF_SLICE_VIEWS)) \
  HANDOFF_DB=$(abspath $(HANDOFF_TOP_BUILD))/final.odb \
  HANDOFF_SPEF_SLOW=$(abspath $(HANDOFF_PARASITICS))/SS.spef \
  HANDOFF_SPEF_FAST=$(abspath $(HANDOFF_PARASITICS))/FF.spef \
  HANDOFF_SDC_IN=$(CURDIR)/constraints/gwf_top.sdc

.PHONY: handoff handoff-force

# The views are built again only when the content of an input changes, as
# the flow's stages are. A missing input stops the target before anything
# is written.
$(HANDOFF_OUT)/inputs.key: handoff-force
	@for input in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$input ]; then echo "make handoff FAIL: input $$input is missing or empty"; exit 1; fi; \
	done
	@if [ -z "$(HANDOFF_PYTHON)" ]; then echo "make handoff FAIL: PYTHON_EXE names no Python with klayout"; exit 1; fi
	@mkdir -p $(HANDOFF_OUT)
	@sha256sum $(HANDOFF_INPUTS) | cut -c1-64 | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi

$(HANDOFF_OUT)/manifest.csv: $(HANDOFF_OUT)/inputs.key
	rm -rf $(HANDOFF_OUT)/gwf_slice $(HANDOFF_OUT)/gwf_top $(HANDOFF_OUT)/orfs $@
	mkdir -p $(HANDOFF_OUT)/gwf_slice $(HANDOFF_OUT)/gwf_top

# Slice: its own views, GDS and netlist, and the SDC of each mode
	cp $(HANDOFF_SLICE_VIEWS)/gwf_slice.lef $(HANDOFF_OUT)/gwf_slice/
	for corner in $(SLICE_CORNERS); do \
	  cp $(HANDOFF_SLICE_VIEWS)/gwf_slice_$$corner.lib $(HANDOFF_SLICE_VIEWS)/gwf_slice_$$corner.spef \
	    $(HANDOFF_OUT)/gwf_slice/ || exit 1; \
	done
	cp $(HANDOFF_SLICE_BUILD)/final.gds $(HANDOFF_OUT)/gwf_slice/gwf_slice.gds
	cp $(HANDOFF_SLICE_BUILD)/final.v $(HANDOFF_OUT)/gwf_slice/gwf_slice.v
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_SLICE_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    HANDOFF_MODE=$$mode HANDOFF_SDC_OUT=$(abspath $(HANDOFF_OUT))/gwf_slice/gwf_slice_$$mode.sdc \
	    || exit 1; \
	done

# Top: GDS with the slices merged, netlist, sign-off parasitics, then its
# abstract and timing views and the SDC of each mode
	cp $(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF_OUT)/gwf_top/gwf_top.gds
	$(HANDOFF_PYTHON) scripts/handoff_gds.py $(HANDOFF_OUT)/gwf_top/gwf_top.gds \
	  $(HANDOFF_OUT)/gwf_slice/gwf_slice.gds
	cp $(HANDOFF_TOP_BUILD)/final.v $(HANDOFF_OUT)/gwf_top/gwf_top.v
	cp $(HANDOFF_PARASITICS)/SS.spef $(HANDOFF_OUT)/gwf_top/gwf_top_slow.spef
	cp $(HANDOFF_PARASITICS)/TT.spef $(HANDOFF_OUT)/gwf_top/gwf_top_typical.spef
	cp $(HANDOFF_PARASITICS)/FF.spef $(HANDOFF_OUT)/gwf_top/gwf_top_fast.spef
	for corner in slow fast; do \
	  $(HANDOFF_TOP_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/handoff_top_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    HANDOFF_CORNER=$$corner HANDOFF_VIEWS_DIR=$(abspath $(HANDOFF_OUT))/gwf_top \
	    HANDOFF_SPEF=$(abspath $(HANDOFF_OUT))/gwf_top/gwf_top_$$corner.spef || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_TOP_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    HANDOFF_MODE=$$mode HANDOFF_SDC_OUT=$(abspath $(HANDOFF_OUT))/gwf_top/gwf_top_$$mode.sdc \
	    || exit 1; \
	done

	python3 scripts/handoff_manifest.py --out $(HANDOFF_OUT) --slice-build $(HANDOFF_SLICE_BUILD) \
	  --top-build $(HANDOFF_TOP_BUILD) --top-signoff $(HANDOFF_TOP_SIGNOFF)

handoff: $(HANDOFF_OUT)/manifest.csv
