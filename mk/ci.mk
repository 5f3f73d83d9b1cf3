# Checks that CI runs at every landing, included by the top Makefile.
# The parts run side by side, each in sign-off and build folders of its own.

CI_RECORD = build/ci

# Threads of each part, about 12 together. A bench or coverage run spends
# most of its time compiling one large C++ file of the testbench, which
# takes one thread whatever -j says.
CI_BENCH_JOBS ?= 1
CI_MUTANTS_SLICE_JOBS ?= 2
CI_MUTANTS_TOP_JOBS ?= 4
CI_FLOW_CORES ?= 2

# Longest parts first, so that they start first where fewer run at once
CI_PARTS = mutants-top mutants-slice coverage-top coverage-slice bench-top bench-slice flow xcheck
CI_PARTS_AT_ONCE ?= $(words $(CI_PARTS))

.PHONY: ci $(addprefix ci-,$(CI_PARTS)) ci-flow-steps ci-slice-early ci-top-early

# Every part runs to its end even after another has failed. A part counts
# as passed only by the mark that it leaves on success.
ci:
	@rm -rf $(CI_RECORD)
	@mkdir -p $(CI_RECORD)
	@$(MAKE) --no-print-directory -k -j $(CI_PARTS_AT_ONCE) --output-sync=recurse \
	  $(addprefix ci-,$(CI_PARTS)); \
	status=$$?; \
	passed=$$(ls $(CI_RECORD) | grep -c '\.pass$$'); \
	echo "ci: $$passed passed, $$(( $(words $(CI_PARTS)) - passed )) failed"; \
	[ $$status -eq 0 ] && [ $$passed -eq $(words $(CI_PARTS)) ]

# $(1): part, $(2): command
define ci_part
	@start=$$(date +%s); \
	if $(2); then \
	  touch $(CI_RECORD)/$(1).pass; \
	  echo "ci $(1): pass, $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "ci $(1): FAIL, $$(( $$(date +%s) - start )) s"; exit 1; \
	fi
endef

ci-bench-slice ci-bench-top: ci-bench-%:
	$(call ci_part,bench-$*,$(MAKE) --no-print-directory bench-$* SIGNOFF_JOBS=$(CI_BENCH_JOBS))

ci-coverage-slice ci-coverage-top: ci-coverage-%:
	$(call ci_part,coverage-$*,$(MAKE) --no-print-directory coverage-$* SIGNOFF_JOBS=$(CI_BENCH_JOBS))

ci-mutants-slice:
	$(call ci_part,mutants-slice,$(MAKE) --no-print-directory mutants-slice SIGNOFF_JOBS=$(CI_MUTANTS_SLICE_JOBS))

ci-mutants-top:
	$(call ci_part,mutants-top,$(MAKE) --no-print-directory mutants-top SIGNOFF_JOBS=$(CI_MUTANTS_TOP_JOBS))

ci-xcheck:
	$(call ci_part,xcheck,scripts/xcheck.sh)

# The flow runs its stages one at a time, because the flow scripts' own make
# would otherwise build the goals of one stage in parallel.
ci-flow:
	$(call ci_part,flow,$(MAKE) --no-print-directory -j1 ci-flow-steps \
	  SLICE_CORES=$(CI_FLOW_CORES) TOP_CORES=$(CI_FLOW_CORES))

ci-flow-steps: slice-check ci-slice-early ci-top-early

# The early runs name their cores, since the command takes every core by default
ci-slice-early: $(SLICE_BUILD)/placed.odb
	signoff run signoff/gwf_slice.toml --early $(SLICE_BUILD)/placed.odb -j $(CI_FLOW_CORES) \
	  --out build/signoff_early_slice

# The top's early check runs on its synthesized netlist, built in a folder of
# its own against views of the placed slice.
CI_TOP_BUILD = $(CURDIR)/build/ci_top

ci-top-early: slice-views-early
	$(MAKE) --no-print-directory $(CI_TOP_BUILD)/synth.v TOP_BUILD=$(CI_TOP_BUILD) \
	  TOP_SLICE_VIEWS=$(SLICE_EARLY_VIEWS)
	signoff run signoff/gwf_top.toml --early build/ci_top/synth.v \
	  -D slice_views=$(patsubst $(CURDIR)/%,%,$(SLICE_EARLY_VIEWS)) -j $(CI_FLOW_CORES) \
	  --out build/signoff_early_top
