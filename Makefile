# Rufisque-GWF build: simulation, protocol models, both levels' flows and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_JOBS ?= 4
# --record renews runs/signoff.csv from the runs of `make signoff`; CI can't record
SIGNOFF_FLAGS ?=

include flow/slice/Makefile.inc
include flow/top/Makefile.inc
include mk/signoff.mk

.PHONY: help bench mutants xcheck model ci ci-top-early signoff clean

help:
	@echo "make bench     lock, design and testbench checks of both levels"
	@echo "make mutants   coverage and testbench mutants of both levels"
	@echo "make model     Murphi models of the link protocol and the allocation pipeline"
	@echo "make ci        what CI runs: bench, mutants, slice flow to placement, early sign-off, floorplan check"
	@echo "make signoff   both levels to GDS and a full sign-off run of each"

# Function
bench:
	signoff run signoff/gwf_slice.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff_bench_slice
	signoff run signoff/gwf_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff_bench_top

mutants:
	signoff run signoff/gwf_slice.toml --only coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff_mutants_slice
	signoff run signoff/gwf_top.toml --only coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff_mutants_top

xcheck:
	scripts/xcheck.sh

model:
	model/run_models.sh build/model

# Checks that CI runs at every landing. The top's early check runs on its
# synthesized netlist, built in a folder of its own against views of the
# placed slice.
CI_TOP_BUILD = $(CURDIR)/build/ci_top

ci-top-early: slice-views-early
	$(MAKE) top-early TOP_BUILD=$(CI_TOP_BUILD) TOP_SLICE_VIEWS=$(SLICE_EARLY_VIEWS) \
	  TOP_EARLY_INPUT=build/ci_top/synth.v

ci: bench mutants xcheck slice-check slice-early ci-top-early

clean:
	rm -rf build/*
