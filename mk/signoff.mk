# Full sign-off, included by the top Makefile from the project root.
# Every step runs even after an earlier one failed, so one pass lists all the
# work left. A level that fails to build makes its own checks fail too.

SIGNOFF_RECORD = build/signoff_make
SIGNOFF_THREADS ?= 4

# $(1): step name, $(2): command. Its output goes to the step's log.
signoff_shell = echo "== $(1)"; \
	if ( $(2) ) > $(SIGNOFF_RECORD)/$(1).log 2>&1; then \
	  echo "   $(1): pass"; \
	else \
	  echo "   $(1): FAIL, see $(SIGNOFF_RECORD)/$(1).log:"; tail -3 $(SIGNOFF_RECORD)/$(1).log | sed 's/^/   /'; \
	  echo $(1) >> $(SIGNOFF_RECORD)/failed; \
	fi
signoff_step = @$(signoff_shell)

# Only a full pass of the sign-off command counts. OPEN exits 0, so the
# verdict line is read from the log.
signoff_verdict = $(MAKE) --no-print-directory $(1) && grep -q '^SIGNOFF PASS' $(SIGNOFF_RECORD)/$(1).log

SIGNOFF_STA = sta -no_init -no_splash -threads $(SIGNOFF_THREADS) -exit
SIGNOFF_OPENROAD = openroad -no_init -no_splash -threads $(SIGNOFF_THREADS) -exit
flat_timing = FLAT_MODE=$(1) FLAT_CORNER=$(2) $(SIGNOFF_STA) scripts/flat_timing.tcl

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_RECORD)
	@mkdir -p $(SIGNOFF_RECORD)
	@touch $(SIGNOFF_RECORD)/failed

# Levels to GDS and the sign-off command on each. The slice's sign-off run
# goes side by side with the top's build, which reads only the slice's views.
	$(call signoff_step,slice-views,$(MAKE) --no-print-directory slice-views)
	@( $(call signoff_shell,slice-signoff,$(call signoff_verdict,slice-signoff)) ) & \
	( $(call signoff_shell,top-final,$(MAKE) --no-print-directory top-final) ) & \
	wait
	$(call signoff_step,top-signoff,$(call signoff_verdict,top-signoff))

# Flat timing, one session a mode and corner
	$(call signoff_step,flat-func-slow,$(call flat_timing,func,slow))
	$(call signoff_step,flat-func-fast,$(call flat_timing,func,fast))
	$(call signoff_step,flat-bist-slow,$(call flat_timing,bist,slow))
	$(call signoff_step,flat-bist-fast,$(call flat_timing,bist,fast))
	$(call signoff_step,flat-shift-slow,$(call flat_timing,shift,slow))
	$(call signoff_step,flat-shift-fast,$(call flat_timing,shift,fast))

# Targets that the command does not measure
	$(call signoff_step,sram-margin,$(SIGNOFF_STA) scripts/check_sram_margin.tcl)
	$(call signoff_step,vt-share,python3 scripts/check_vt_share.py)
	$(call signoff_step,ir-sum,python3 scripts/check_ir_sum.py)
	$(call signoff_step,channels,CHANNELS_DB=build/gwf_top/final.odb $(SIGNOFF_OPENROAD) scripts/check_channels.tcl)
	$(call signoff_step,slice-floorplan,SLICE_FLOORPLAN_DB=build/gwf_slice/floorplan.odb \
	  SLICE_PLACED_DB=build/gwf_slice/placed.odb $(SIGNOFF_OPENROAD) scripts/check_floorplan.tcl)
	$(call signoff_step,scan-shift,scripts/scan_shift.sh)
	$(call signoff_step,xcheck,scripts/xcheck.sh)

# Hand-off views, from the best databases even when a check above failed
	$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff)

	@if [ -s $(SIGNOFF_RECORD)/failed ]; then \
	  echo "make signoff FAIL: $$(tr '\n' ' ' < $(SIGNOFF_RECORD)/failed)"; exit 1; \
	fi
	@echo "make signoff PASS: both levels SIGNOFF PASS and every project check passed"
