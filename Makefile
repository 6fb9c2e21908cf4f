SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
VERILATOR ?= verilator

include tools/tools.mk
include tools/sim.mk
include tools/flat_timing.mk
include model/murphi/model.mk
include eco/eco.mk
include tools/revb.mk
include tools/revb_layout.mk

.PHONY: help designs lint unit bench stress ci signoff slice-sources top-sources

help:
	@echo "make lint       lint both levels"
	@echo "make bench      top-level testbench through the sign-off command"
	@echo "make stress     stress runs beyond the specification's figures"
	@echo "make ci         what CI runs on every landing"
	@echo "make model      protocol models (outside CI)"
	@echo "make signoff    every level from a clean checkout to GDS and sign-off"

# design descriptions for the sign-off command, generated from the file lists
designs:
	python3 scripts/design_json.py

# lint
lint:
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -f rtl/veldt_lsu.f tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv tb/models/icg_model.sv --top-module veldt_lsu

# the slice's supply feed points at the top's M7 crossings
slice-sources: build/veldt_lsu/2_pdn.def build/lsu_slice/views/lsu_slice.lef
	python3 scripts/slice_sources.py $^ signoff/lsu_slice.sources.toml

# the top's supply feed points where the chip's M8 straps cross its M7 straps
top-sources: build/veldt_lsu/2_pdn.def
	python3 scripts/top_sources.py $^ signoff/veldt_lsu.sources.toml

# testbench through the sign-off command
bench:
	$(SIGNOFF) run signoff/veldt_lsu.toml --only lock,design,bench --out build/signoff/bench_top
	$(SIGNOFF) run signoff/lsu_slice.toml --only lock,design,bench --out build/signoff/bench_slice

# stress runs beyond the specification's figures, outside sign-off
stress:
	scripts/stress.sh

# every level from a clean checkout to GDS, the sign-off command and the own checks
signoff:
	scripts/signoff_all.sh

# every check that CI runs on a landing
ci:
	scripts/ci_steps.sh
