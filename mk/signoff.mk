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
# The top's sign-off run goes side by side with the checks that read only
# the built layouts and netlists. Flat timing, the IR sum and the hand-off
# views read the run's parasitics or report, so they follow it: flat timing
# one session a mode and corner, the slow and the fast corner side by side.
	@( $(call signoff_shell,top-signoff,$(call signoff_verdict,top-signoff)) ) & \
	( $(call signoff_shell,sram-margin,$(SIGNOFF_STA) scripts/check_sram_margin.tcl); \
	  $(call signoff_shell,vt-share,python3 scripts/check_vt_share.py); \
	  $(call signoff_shell,channels,CHANNELS_DB=build/gwf_top/final.odb $(SIGNOFF_OPENROAD) scripts/check_channels.tcl); \
	  $(call signoff_shell,slice-floorplan,SLICE_FLOORPLAN_DB=build/gwf_slice/floorplan.odb \
	    SLICE_PLACED_DB=build/gwf_slice/placed.odb $(SIGNOFF_OPENROAD) scripts/check_floorplan.tcl); \
	  $(call signoff_shell,scan-shift,scripts/scan_shift.sh); \
	  $(call signoff_shell,xcheck,scripts/xcheck.sh) ) & \
	wait
	@( $(foreach mode,func bist shift,$(call signoff_shell,flat-$(mode)-slow,$(call flat_timing,$(mode),slow));) ) & \
	( $(foreach mode,func bist shift,$(call signoff_shell,flat-$(mode)-fast,$(call flat_timing,$(mode),fast));) ) & \
	( $(call signoff_shell,ir-sum,python3 scripts/check_ir_sum.py); \
	  $(call signoff_shell,handoff,$(MAKE) --no-print-directory handoff) ) & \
	wait

	@if [ -s $(SIGNOFF_RECORD)/failed ]; then \
	  echo "make signoff FAIL: $$(tr '\n' ' ' < $(SIGNOFF_RECORD)/failed)"; exit 1; \
	fi
	@echo "make signoff PASS: both levels SIGNOFF PASS and every project check passed"
