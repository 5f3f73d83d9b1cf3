# Rufisque-GWF build: simulation, protocol models, both levels' flows and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_JOBS ?= 4
# --record renews runs/signoff.csv from the runs of `make signoff`; CI can't record
SIGNOFF_FLAGS ?=

include flow/slice/Makefile.inc
include flow/top/Makefile.inc
include mk/signoff.mk
include mk/handoff.mk
include mk/ci.mk

LEVELS = slice top

.PHONY: help bench mutants xcheck model signoff clean \
  $(addprefix bench-,$(LEVELS)) $(addprefix coverage-,$(LEVELS)) $(addprefix mutants-,$(LEVELS))

help:
	@echo "make bench     lock, design and testbench checks of both levels"
	@echo "make mutants   coverage and testbench mutants of both levels"
	@echo "make model     Murphi models of the link protocol and the allocation pipeline"
	@echo "make ci        what CI runs, side by side: bench, mutants, xcheck, slice flow to placement with"
	@echo "               its floorplan check, early sign-off of both levels"
	@echo "make signoff   both levels to GDS and a full sign-off run of each"
	@echo "make handoff   hand-off views of both levels and their manifest, into build/handoff"

# Function, one sign-off run and folder for each check and level
bench: $(addprefix bench-,$(LEVELS))
mutants: $(addprefix coverage-,$(LEVELS)) $(addprefix mutants-,$(LEVELS))

$(addprefix bench-,$(LEVELS)): bench-%:
	signoff run signoff/gwf_$*.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff_bench_$*

$(addprefix coverage-,$(LEVELS)): coverage-%:
	signoff run signoff/gwf_$*.toml --only coverage -j $(SIGNOFF_JOBS) --out build/signoff_coverage_$*

$(addprefix mutants-,$(LEVELS)): mutants-%:
	signoff run signoff/gwf_$*.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff_mutants_$*

xcheck:
	scripts/xcheck.sh

model:
	model/run_models.sh build/model

clean:
	rm -rf build/*
