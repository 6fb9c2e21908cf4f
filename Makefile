SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
VERILATOR ?= verilator

include tools/tools.mk
include tools/sim.mk
include tools/flat_timing.mk
include tools/handoff.mk
include model/murphi/model.mk
include eco/eco.mk
include tools/revb.mk
include tools/revb_layout.mk

.PHONY: help designs lint unit bench stress stress-random-masks stress-load-cost image-compare image-compare-bad ci signoff signoff-release signoff-reuse-cases slice-sources top-sources

help:
	@echo "make lint       lint both levels"
	@echo "make bench      testbench through the sign-off command, revision A1"
	@echo "make stress     stress runs outside sign-off"
	@echo "make stress-random-masks   streams to random words with random masks, held to one store a cycle"
	@echo "make stress-load-cost      loads inserted in the interleaved streams, held to two cycles a load"
	@echo "make image-compare       revision B's L2 image against revision A's with MIN_BASE at 0"
	@echo "make ci         what CI runs on every landing"
	@echo "make model      protocol models (outside CI)"
	@echo "make handoff    hand-off views of both revisions in build/handoff"
	@echo "make compare-abstracts   the two revisions' slice abstracts, pin for pin"
	@echo "make floorplan-picture   the README picture from the placed top"
	@echo "make signoff    every level from a clean checkout to GDS and sign-off"
	@echo "               SIGNOFF_REUSE=COMMIT goes on from a stopped run of COMMIT in the same clone"

# design descriptions for the sign-off command, generated from the file lists
designs:
	python3 scripts/design_json.py

# lint
lint:
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM scripts/lint_waivers.vlt -f rtl/veldt_lsu.f tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv tb/models/icg_model.sv --top-module veldt_lsu

# the slice's supply feed points at the top's M7 crossings
slice-sources: build/veldt_lsu/2_pdn.def build/lsu_slice/views/lsu_slice.lef
	python3 scripts/slice_sources.py $^ signoff/lsu_slice.sources.toml

# the top's supply feed points where the chip's M8 straps cross its M7 straps
top-sources: build/veldt_lsu/2_pdn.def
	python3 scripts/top_sources.py $^ signoff/veldt_lsu.sources.toml

# The top's west and east pins are frozen at their places in release 1.0
# (commit f5095ad). The table is read off that release's top floorplan DEF,
# given as RELEASE_TOP_DEF, and the generator stops if a side pin is off its
# edge, another port stands on the west or east edge, or either edge has none.
.PHONY: top-side-pins top-side-pins-bad
top-side-pins:
	$(if $(RELEASE_TOP_DEF),,$(error give RELEASE_TOP_DEF the 1_floorplan.def of release 1.0's top))
	python3 scripts/top_side_pins.py $(RELEASE_TOP_DEF) flow/top_side_pins.tcl

# The generator must refuse a floorplan with a west pin off its edge, another
# port on the west edge and no east pins.
top-side-pins-bad:
	mkdir -p build
	rm -f build/top_side_pins_bad.tcl
	! python3 scripts/top_side_pins.py tests/cases/side_pins_bad/veldt_lsu.def build/top_side_pins_bad.tcl > build/top_side_pins_bad.log 2>&1
	grep -H 'pin reg_ack is not on the west edge' build/top_side_pins_bad.log
	grep -H 'pin clk is on the west edge, which holds only reg_\* pins' build/top_side_pins_bad.log
	grep -H 'no scan_\* pins on the east edge' build/top_side_pins_bad.log
	test ! -e build/top_side_pins_bad.tcl

# testbench through the sign-off command, on revision A1
bench: a1-bench

# stress runs outside sign-off, on revisions A1 and B
stress: $(REVB)/rtl.done $(A1)/rtl.done
	scripts/stress.sh

# streams to random words with random masks, held to one store a cycle
stress-random-masks: $(REVB)/rtl.done $(A1)/rtl.done
	scripts/stress.sh random_masks

# loads inserted in the interleaved streams, held to two cycles a load
stress-load-cost: $(REVB)/rtl.done $(A1)/rtl.done
	scripts/stress.sh load_cost

# revision B's L2 image against revision A's, with MIN_BASE at 0, outside sign-off
image-compare: $(REVB)/rtl.done $(A1)/rtl.done
	scripts/compare_images.sh

# the same comparison must fail against revision B's run of another seed
image-compare-bad: $(REVB)/rtl.done $(A1)/rtl.done
	scripts/compare_images.sh --bad

# every level from a clean checkout to GDS, the sign-off command and the own
# checks; SIGNOFF_REUSE=COMMIT goes on from a run of COMMIT in the same clone
# that stopped between its sign-off runs (scripts/signoff_all.sh)
signoff:
	scripts/signoff_all.sh

# the decision to let an earlier sign-off run stand, on made-up reports: it
# must refuse a changed read file, a failed or partial run and a changed
# configuration
signoff-reuse-cases:
	scripts/signoff_reuse_cases.sh

# the release bars at every level of both revisions, after make signoff
signoff-release:
	scripts/signoff_release.sh

# every check that CI runs on a landing
ci:
	scripts/ci_steps.sh

# pin-for-pin comparison of the two revisions' slice abstracts
ABSTRACT_BASE ?= build/a1/lsu_slice/views
ABSTRACT_NEW ?= build/revb/lsu_slice/views
ABSTRACT_FILES := lsu_slice.lef lsu_slice_SS.lib lsu_slice_TT.lib lsu_slice_FF.lib
COMPARE := build/compare_abstracts

.PHONY: compare-abstracts compare-abstracts-bad
compare-abstracts: $(addprefix $(ABSTRACT_BASE)/,$(ABSTRACT_FILES)) $(addprefix $(ABSTRACT_NEW)/,$(ABSTRACT_FILES))
	python3 scripts/compare_abstracts.py --report $(COMPARE)/lsu_slice.txt $(ABSTRACT_BASE) $(ABSTRACT_NEW)

# The comparison must pass on revision A against itself, and fail on a copy
# with one pin moved by 0.576 um along the edge and on a copy with one pin
# renamed.
compare-abstracts-bad: $(addprefix $(SLICE)/views/,$(ABSTRACT_FILES))
	rm -rf $(COMPARE)/moved $(COMPARE)/renamed && mkdir -p $(COMPARE)/moved $(COMPARE)/renamed
	python3 scripts/compare_abstracts.py --report $(COMPARE)/self.txt $(SLICE)/views $(SLICE)/views
	awk '/^  PIN req_valid$$/ { inside = 1 } inside && $$1 == "RECT" { $$2 += 0.576; $$4 += 0.576 } \
	  /^  END req_valid$$/ { inside = 0 } { print }' $(SLICE)/views/lsu_slice.lef > $(COMPARE)/moved/lsu_slice.lef
	sed -e 's/^  PIN rsp_ready$$/  PIN rsp_ready_n/' -e 's/^  END rsp_ready$$/  END rsp_ready_n/' \
	  $(SLICE)/views/lsu_slice.lef > $(COMPARE)/renamed/lsu_slice.lef
	for corner in SS TT FF; do \
	  ln -s $$(realpath $(SLICE)/views/lsu_slice_$$corner.lib) $(COMPARE)/moved/; \
	  ln -s $$(realpath $(SLICE)/views/lsu_slice_$$corner.lib) $(COMPARE)/renamed/; \
	done
	! python3 scripts/compare_abstracts.py $(SLICE)/views $(COMPARE)/moved > $(COMPARE)/moved.log
	grep -H '^lef: pin req_valid shapes differ' $(COMPARE)/moved.log
	! python3 scripts/compare_abstracts.py $(SLICE)/views $(COMPARE)/renamed > $(COMPARE)/renamed.log
	grep -H '^lef: pin rsp_ready only in the base' $(COMPARE)/renamed.log
	grep -H '^lef: pin rsp_ready_n only in the new revision' $(COMPARE)/renamed.log

# README picture: the placed top's slices, spine units and keep-out
.PHONY: floorplan-picture
floorplan-picture: $(TOP)/3_place.def $(SLICE)/views/lsu_slice.lef flow/floorplan_picture.py
	mkdir -p build/pictures
	$(KLAYOUT) -zz -r flow/floorplan_picture.py -rd def_file=$(TOP)/3_place.def -rd image_file=build/pictures/veldt_lsu_floorplan.png \
	  -rd lef_files="$(CELL_LEFS) $(SLICE)/views/lsu_slice.lef" > build/pictures/veldt_lsu_floorplan.log 2>&1 \
	  || { tail -20 build/pictures/veldt_lsu_floorplan.log; exit 1; }
	cp build/pictures/veldt_lsu_floorplan.png doc/veldt_lsu_floorplan.png
