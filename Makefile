SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
VERILATOR ?= verilator

include tools/tools.mk
-include model/murphi/model.mk

.PHONY: help lint unit bench ci signoff

help:
	@echo "make lint       lint both levels"
	@echo "make unit       unit benches"
	@echo "make bench      top-level testbench through the sign-off command"
	@echo "make ci         what CI runs on every landing"
	@echo "make model      protocol models (outside CI)"
	@echo "make signoff    every level from a clean checkout to GDS and sign-off"

# lint
lint:
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -f rtl/veldt_lsu.f tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv tb/models/icg_model.sv --top-module veldt_lsu

# testbench through the sign-off command
bench:
	$(SIGNOFF) run signoff/veldt_lsu.toml --only lock,design,bench --out build/signoff/bench_top
	$(SIGNOFF) run signoff/lsu_slice.toml --only lock,design,bench --out build/signoff/bench_slice

# every check that CI runs on a landing
ci:
	scripts/ci_steps.sh
