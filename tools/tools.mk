FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
THREADS ?= 4
STAGE_TIME_LIMIT ?= 1800

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
KLAYOUT ?= klayout

.DELETE_ON_ERROR:

comma := ,
space := $() $()

# libraries by corner
corner_libs = $(filter-out %FAKE.lib,$(foreach vt,LVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*)))
MEMORY_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_128x64.lib
MEMORY_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
SLICE_LEFS := $(CELL_LEFS) $(MEMORY_LEFS)
SS_LIBS := $(call corner_libs,SS) $(MEMORY_LIBS)
TT_LIBS := $(call corner_libs,TT) $(MEMORY_LIBS)
FF_LIBS := $(call corner_libs,FF) $(MEMORY_LIBS)

# Each stage depends on a list of its inputs' checksums, which is rewritten only
# when a checksum changes, so that make reruns a stage for new contents alone.
# The list is first written under the shell's process id, since CI runs two
# make calls side by side.
define inputs_stamp
$(shell mkdir -p $(dir $(1)) && (md5sum $(2) 2>&1 || true) > $(1).new.$$$$ && \
  if cmp -s $(1).new.$$$$ $(1); then rm -f $(1).new.$$$$; else mv -f $(1).new.$$$$ $(1); fi)
endef
list_sources = $(shell test -f $(1) && sed -e 's://.*::' -e 's:#.*::' $(1) | tr -s ' \t' '\n' | grep -v -e '^[-+]' -e '^$$')

# A netlist is replaced only when its contents change, so that a synthesis run
# that gives the same netlist leaves the layout as it is.
keep_if_changed = cmp -s $(1) $(2) || cp $(1) $(2)

run_gatesyn = env PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) timeout $(STAGE_TIME_LIMIT) $(GATESYN) $(2) $(3) $(1)/synth > $(1)/logs/synth.log 2>&1 \
  || { tail -40 $(1)/logs/synth.log; echo "synthesis failed, see $(1)/logs/synth.log"; exit 1; }

run_laypnr = env $(4) PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports \
  timeout $(STAGE_TIME_LIMIT) $(LAYPNR) -no_init -threads $(THREADS) -exit $(2) > $(1)/logs/$(3).log 2>&1 \
  || { tail -40 $(1)/logs/$(3).log; echo "$(3) failed, see $(1)/logs/$(3).log"; exit 1; }

# OpenROAD's extractor on a routed DEF, for the top's routed ECO
# (flow/extract.tcl).
run_extract = env PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(2) SPEF_FILE=$(3) BLOCK_LEFS="$(4)" \
  timeout $(STAGE_TIME_LIMIT) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/extract.tcl > $(1)/logs/$(5).log 2>&1 \
  || { tail -20 $(1)/logs/$(5).log; echo "$(5) failed, see $(1)/logs/$(5).log"; exit 1; }

# The GDS is merged by KLayout from the DEF, the LEF views and the cells' own
# layouts.
run_gds_merge = timeout 1200 $(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(1) -rd out_file=$(2) \
  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(3)" -rd gds_files="$(4)" > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }

# A constraint that matches nothing in the design fails the stage.
check_matches = ! grep -H -E '^\[WARNING STA-[0-9]+\].* not found' $(1) || { echo "a constraint matches nothing"; exit 1; }

run_picture = env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(1) IMAGE_FILE=$(2) ADDITIONAL_LEFS="$(3)" \
  timeout 600 $(OPENROAD) -no_init -exit flow/picture.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# slice
SLICE_LIST := rtl/lsu_slice.f
SLICE := build/lsu_slice
SLICE_SDC := constraints/lsu_slice.func.sdc
SLICE_SOURCES := $(call list_sources,$(SLICE_LIST))
slice_env = LIB_FILES="$(SS_LIBS)" NETLIST=$(SLICE)/synth.v SDC_FILE=$(SLICE_SDC)
slice_layout_env = $(slice_env) LEVEL=slice DESIGN_NAME=lsu_slice HOOKS=tools/hooks \
  SLOW_LIB_FILES="$(SS_LIBS)" FAST_LIB_FILES="$(FF_LIBS)" BLOCK_LEFS="$(MEMORY_LEFS)"

_ := $(call inputs_stamp,$(SLICE)/synth.inputs,$(SLICE_LIST) $(SLICE_SOURCES) tools/synth_slice.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(SLICE)/floorplan.inputs,flow/settings.tcl flow/slice_floorplan.tcl flow/slice_pins.tcl flow/scan_swap.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(SLICE)/pdn.inputs,flow/settings.tcl flow/slice_pdn.tcl)
_ := $(call inputs_stamp,$(SLICE)/place.inputs,flow/settings.tcl flow/slice_place.tcl flow/scan_stitch.tcl flow/vt_mix.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(SLICE)/cts.inputs,flow/settings.tcl flow/slice_cts.tcl flow/gate_clock.tcl flow/scan_stitch.tcl flow/vt_mix.tcl tools/hooks/slice_tree.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(SLICE)/route.inputs,flow/settings.tcl flow/route.tcl flow/vt_mix.tcl tools/hooks/routed_repair.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(SLICE)/finish.inputs,flow/settings.tcl flow/finish.tcl flow/vt_mix.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(SLICE)/views.inputs,flow/settings.tcl flow/write_views.tcl $(SLICE_SDC))

$(SLICE)/synth.done: $(SLICE)/synth.inputs
	mkdir -p $(SLICE)/logs $(SLICE)/synth
	@$(call run_gatesyn,$(SLICE),tools/synth_slice.tcl,$(SLICE_LIST))
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(SLICE)/logs/synth.log | tee $(SLICE)/synth/results.txt
	$(call keep_if_changed,$(SLICE)/synth/synth.v,$(SLICE)/synth.v)
	touch $@
$(SLICE)/synth.v: $(SLICE)/synth.done ;

$(SLICE)/1_floorplan.odb: $(SLICE)/synth.v $(SLICE)/floorplan.inputs
	mkdir -p $(SLICE)/logs $(SLICE)/reports
	@$(call run_laypnr,$(SLICE),flow/slice_floorplan.tcl,1_floorplan,$(slice_env))
	@$(call check_matches,$(SLICE)/logs/1_floorplan.log)

$(SLICE)/2_pdn.odb: $(SLICE)/1_floorplan.odb $(SLICE)/pdn.inputs
	@$(call run_laypnr,$(SLICE),flow/slice_pdn.tcl,2_pdn,$(slice_env))

$(SLICE)/3_place.odb: $(SLICE)/2_pdn.odb $(SLICE)/place.inputs
	@$(call run_laypnr,$(SLICE),flow/slice_place.tcl,3_place,$(slice_env))
	@$(call check_matches,$(SLICE)/logs/3_place.log)
	@grep -E '^(utilization|worst slack|tns|scan_stitch|vt_mix)' $(SLICE)/logs/3_place.log

$(SLICE)/2_pdn.def: $(SLICE)/2_pdn.odb ;
$(SLICE)/3_place.def $(SLICE)/3_place.v: $(SLICE)/3_place.odb ;

$(SLICE)/4_cts.odb: $(SLICE)/3_place.odb $(SLICE)/cts.inputs
	@$(call run_laypnr,$(SLICE),flow/slice_cts.tcl,4_cts,$(slice_layout_env))
	@grep -E '^(memory_clock|gate_clock|scan_stitch|vt_mix|worst slack|tns)' $(SLICE)/logs/4_cts.log

$(SLICE)/5_2_route.odb: $(SLICE)/4_cts.odb $(SLICE)/route.inputs
	@$(call run_laypnr,$(SLICE),flow/route.tcl,5_route,$(slice_layout_env))
	@grep -E '^(vt_mix|worst slack|tns)|GRT-9010|DRT-9910' $(SLICE)/logs/5_route.log

$(SLICE)/6_final.odb: $(SLICE)/5_2_route.odb $(SLICE)/finish.inputs
	@$(call run_laypnr,$(SLICE),flow/finish.tcl,6_final,$(slice_layout_env))
	@grep -E '^(vt_mix|worst slack|tns)' $(SLICE)/logs/6_final.log

$(SLICE)/4_cts.def: $(SLICE)/4_cts.odb ;
$(SLICE)/5_2_route.def: $(SLICE)/5_2_route.odb ;
$(SLICE)/6_final.def $(SLICE)/6_final.v $(SLICE)/6_final.spef: $(SLICE)/6_final.odb ;

$(SLICE)/final.def: $(SLICE)/6_final.def
	cp $< $@
$(SLICE)/final.gds: $(SLICE)/6_final.def flow/gds_merge.py
	@$(call run_gds_merge,$<,$@,$(SLICE_LEFS),$(CELL_GDS))

# slice views, one corner a session
$(SLICE)/views/lsu_slice_%.lib: $(SLICE)/6_final.odb $(SLICE)/views.inputs
	@$(call run_laypnr,$(SLICE),flow/write_views.tcl,views_$*,DESIGN_NAME=lsu_slice CORNER=$* LIB_FILES="$($*_LIBS)" SDC_FILE=$(SLICE_SDC))
	@grep -E '^worst slack' $(SLICE)/logs/views_$*.log
$(SLICE)/views/lsu_slice.lef: $(SLICE)/views/lsu_slice_SS.lib ;

$(SLICE)/3_place.png: $(SLICE)/3_place.def flow/picture.tcl
	@$(call run_picture,$(SLICE)/3_place.def,$@,)

# slice equivalence
# The scan outputs are taken off both sides and scan_en is held at 0, so the
# stitched chains are left out of the proof. The checker refuses a path through
# a link and inputs in its working folder, so it runs in the real folder with
# its inputs one folder below.
SLICE_EQ := $(SLICE)/eqcheck

# $(1) slice folder, with 3_place.v and synth/stages, $(2) its file list
define slice_equivalence
$(1)/eqcheck/report.json: $(1)/3_place.v $(1)/synth.done tools/remove_ports.tcl
	rm -rf $(1)/eqcheck && mkdir -p $(1)/eqcheck/in
	timeout $$(STAGE_TIME_LIMIT) $$(GATESYN) ref --top lsu_slice $$(addprefix --lib ,$$(SS_LIBS)) --remove-port scan_out \
	  --findings $(1)/eqcheck/in/findings.txt -o $(1)/eqcheck/in/ref.v $$(call list_sources,$(2)) > $(1)/eqcheck/ref.log 2>&1 \
	  || { tail -20 $(1)/eqcheck/ref.log; exit 1; }
	tclsh tools/remove_ports.tcl $(1)/3_place.v $(1)/eqcheck/in/net.v scan_out
	cp -r $(1)/synth/stages $(1)/eqcheck/in/stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'lsu_slice'" "verilog_design2_top: 'lsu_slice'" \
	  "liberty_files: [$$(subst $$(space),$$(comma)$$(space),$$(strip $$(SS_LIBS)))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" "threads: $$(THREADS)" "budget_wall_s: 1500" "report_json: report.json" "log_file: eqcheck.log" > $(1)/eqcheck/job.yaml
	cd $$$$(realpath $(1)/eqcheck) && timeout 1800 $$(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { tail -20 run.log; echo "equivalence check failed"; rm -f report.json; exit 1; }
	grep -h 'Verdict' $(1)/eqcheck/run.log
endef

$(eval $(call slice_equivalence,$(SLICE),$(SLICE_LIST)))

# top
TOP_LIST := rtl/veldt_lsu.f
TOP := build/veldt_lsu
TOP_SDC := constraints/veldt_lsu.func.sdc
TOP_SOURCES := $(call list_sources,$(TOP_LIST))
top_env = LIB_FILES="$(call corner_libs,SS)" NETLIST=$(1)/synth.v SDC_FILE=$(TOP_SDC) \
  SLICE_LEF=$(2)/views/lsu_slice.lef SLICE_LIB=$(2)/views/lsu_slice_SS.lib
top_layout_env = NETLIST=$(1)/synth.v SDC_FILE=$(TOP_SDC) LEVEL=top DESIGN_NAME=veldt_lsu HOOKS=tools/hooks \
  LIB_FILES="$(call corner_libs,SS) $(2)/views/lsu_slice_SS.lib" \
  SLOW_LIB_FILES="$(call corner_libs,SS) $(2)/views/lsu_slice_SS.lib" \
  FAST_LIB_FILES="$(call corner_libs,FF) $(2)/views/lsu_slice_FF.lib" BLOCK_LEFS=$(2)/views/lsu_slice.lef

# routed ECO: a round at the slow corner that also gives back clock gate
# buffers, a hold round at the fast corner and a last round at the slow
# corner, each on OpenROAD's extraction of the round before
eco_round = $(call run_laypnr,$(1),flow/eco_routed.tcl,$(4),$(5) START_DB=$(2) SPEF_FILE=$(3) ECO_OUT=$(4) $(6)) \
  && grep -E '^(eco_routed: [^u]|vt_mix)' $(1)/logs/$(4).log

# a top's synthesis
# $(1) top folder, $(2) file list, $(3) what the file list is made by
define top_synth
_ := $(call inputs_stamp,$(1)/synth.inputs,$(2) $(call list_sources,$(2)) tools/synth_top.tcl $(TOP_SDC))

$(1)/synth.done: $(1)/synth.inputs $(3)
	mkdir -p $(1)/logs $(1)/synth
	@$$(call run_gatesyn,$(1),tools/synth_top.tcl,$(2))
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(1)/logs/synth.log | tee $(1)/synth/results.txt
	$$(call keep_if_changed,$(1)/synth/synth.v,$(1)/synth.v)
	touch $$@
$(1)/synth.v: $(1)/synth.done ;
endef

# one top, from its netlist to GDS
# $(1) top folder, $(2) slice folder
define top_layout
_ := $(call inputs_stamp,$(1)/floorplan.inputs,flow/settings.tcl flow/top_floorplan.tcl flow/top_side_pins.tcl flow/scan_swap.tcl $(TOP_SDC))
_ := $(call inputs_stamp,$(1)/pdn.inputs,flow/settings.tcl flow/top_pdn.tcl)
_ := $(call inputs_stamp,$(1)/place.inputs,flow/settings.tcl flow/top_place.tcl flow/scan_stitch.tcl flow/vt_mix.tcl $(TOP_SDC))
_ := $(call inputs_stamp,$(1)/cts.inputs,flow/settings.tcl flow/top_cts.tcl flow/gate_clock.tcl flow/scan_stitch.tcl flow/vt_mix.tcl tools/hooks/top_tree.tcl $(TOP_SDC))
_ := $(call inputs_stamp,$(1)/route.inputs,flow/settings.tcl flow/route.tcl flow/vt_mix.tcl tools/hooks/routed_repair.tcl $(TOP_SDC))
_ := $(call inputs_stamp,$(1)/finish.inputs,flow/settings.tcl flow/finish.tcl flow/vt_mix.tcl $(TOP_SDC))
_ := $(call inputs_stamp,$(1)/eco.inputs,flow/settings.tcl flow/extract.tcl flow/eco_routed.tcl flow/vt_mix.tcl $(TOP_SDC))

$(1)/1_floorplan.odb: $(1)/synth.v $(2)/views/lsu_slice.lef $(2)/views/lsu_slice_SS.lib $(1)/floorplan.inputs
	mkdir -p $(1)/logs $(1)/reports
	@$$(call run_laypnr,$(1),flow/top_floorplan.tcl,1_floorplan,$$(call top_env,$(1),$(2)))
	@$$(call check_matches,$(1)/logs/1_floorplan.log)
	@grep -E '^floorplan' $(1)/logs/1_floorplan.log

$(1)/2_pdn.odb: $(1)/1_floorplan.odb $(1)/pdn.inputs
	@$$(call run_laypnr,$(1),flow/top_pdn.tcl,2_pdn,$$(call top_env,$(1),$(2)))

$(1)/3_place.odb: $(1)/2_pdn.odb $(1)/place.inputs
	@$$(call run_laypnr,$(1),flow/top_place.tcl,3_place,$$(call top_env,$(1),$(2)))
	@$$(call check_matches,$(1)/logs/3_place.log)
	@grep -E '^(worst slack|tns|scan_stitch|vt_mix)' $(1)/logs/3_place.log

$(1)/3_place.def $(1)/3_place.v: $(1)/3_place.odb ;

$(1)/4_cts.odb: $(1)/3_place.odb $(2)/views/lsu_slice_FF.lib $(1)/cts.inputs
	@$$(call run_laypnr,$(1),flow/top_cts.tcl,4_cts,$$(call top_layout_env,$(1),$(2)))
	@grep -E '^(gate_clock|scan_stitch|vt_mix|worst slack|tns)' $(1)/logs/4_cts.log

$(1)/5_2_route.odb: $(1)/4_cts.odb $(1)/route.inputs
	@$$(call run_laypnr,$(1),flow/route.tcl,5_route,$$(call top_layout_env,$(1),$(2)))
	@grep -E '^(vt_mix|worst slack|tns)|GRT-9010|DRT-9910' $(1)/logs/5_route.log

$(1)/6_1_fill.odb: $(1)/5_2_route.odb $(1)/finish.inputs
	@$$(call run_laypnr,$(1),flow/finish.tcl,6_1_fill,$$(call top_layout_env,$(1),$(2)) FINISH_OUT=6_1_fill)
	@grep -E '^(vt_mix|worst slack|tns)' $(1)/logs/6_1_fill.log

$(1)/6_1_fill.rcx.spef: $(1)/6_1_fill.odb $(1)/eco.inputs
	@$$(call run_extract,$(1),$(1)/6_1_fill.def,$$@,$(2)/views/lsu_slice.lef,extract_6_1)
$(1)/6_2_setup.odb: $(1)/6_1_fill.rcx.spef
	@$$(call eco_round,$(1),$(1)/6_1_fill.odb,$$<,6_2_setup,$$(call top_layout_env,$(1),$(2)),ECO_CORNER=slow ECO_GATES=1)
$(1)/6_2_setup.rcx.spef: $(1)/6_2_setup.odb
	@$$(call run_extract,$(1),$(1)/6_2_setup.def,$$@,$(2)/views/lsu_slice.lef,extract_6_2)
$(1)/6_3_hold.odb: $(1)/6_2_setup.rcx.spef
	@$$(call eco_round,$(1),$(1)/6_2_setup.odb,$$<,6_3_hold,$$(call top_layout_env,$(1),$(2)),ECO_CORNER=fast ECO_GATES=0)
$(1)/6_3_hold.rcx.spef: $(1)/6_3_hold.odb
	@$$(call run_extract,$(1),$(1)/6_3_hold.def,$$@,$(2)/views/lsu_slice.lef,extract_6_3)
$(1)/6_final.odb: $(1)/6_3_hold.rcx.spef
	@$$(call eco_round,$(1),$(1)/6_3_hold.odb,$$<,6_final,$$(call top_layout_env,$(1),$(2)),ECO_CORNER=slow ECO_GATES=0)
$(1)/6_final.spef: $(1)/6_final.odb
	@$$(call run_extract,$(1),$(1)/6_final.def,$$@,$(2)/views/lsu_slice.lef,extract_6_final)

$(1)/4_cts.def: $(1)/4_cts.odb ;
$(1)/5_2_route.def: $(1)/5_2_route.odb ;
$(1)/6_1_fill.def: $(1)/6_1_fill.odb ;
$(1)/6_2_setup.def: $(1)/6_2_setup.odb ;
$(1)/6_3_hold.def: $(1)/6_3_hold.odb ;
$(1)/6_final.def $(1)/6_final.v: $(1)/6_final.odb ;

$(1)/final.def: $(1)/6_final.def
	cp $$< $$@
$(1)/final.gds: $(1)/6_final.def $(2)/final.gds flow/gds_merge.py
	@$$(call run_gds_merge,$$<,$$@,$$(CELL_LEFS) $(2)/views/lsu_slice.lef,$$(CELL_GDS) $(2)/final.gds)

$(1)/3_place.png: $(1)/3_place.def $(2)/views/lsu_slice.lef flow/picture.tcl
	@$$(call run_picture,$(1)/3_place.def,$$@,$(2)/views/lsu_slice.lef)
endef

$(eval $(call top_synth,$(TOP),$(TOP_LIST),))
$(eval $(call top_layout,$(TOP),$(SLICE)))


# floorplan and scan targets
check_floorplan = env PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) DEF_FILE=$(2) UNPLACED_DEF_FILE=$(4) ADDITIONAL_LEFS="$(3)" \
  timeout 600 $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-views
.PHONY: top-synth top-place top-cts top-route top-final pictures
.PHONY: ci-flow ci-equivalence ci-eqcheck ci-check-floorplan check-floorplan-top check-floorplan-bad
.PHONY: check-floorplan-routed check-floorplan-routed-bad
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/1_floorplan.odb
slice-place: $(SLICE)/3_place.odb
slice-cts: $(SLICE)/4_cts.odb
slice-route: $(SLICE)/5_2_route.odb
slice-final: $(SLICE)/final.def $(SLICE)/final.gds slice-views
slice-views: $(SLICE)/views/lsu_slice_SS.lib $(SLICE)/views/lsu_slice_TT.lib $(SLICE)/views/lsu_slice_FF.lib
top-synth: $(TOP)/synth.v
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_2_route.odb
top-final: $(TOP)/final.def $(TOP)/final.gds $(TOP)/6_final.spef
pictures: $(SLICE)/3_place.png $(TOP)/3_place.png

ci-flow: $(SLICE)/3_place.odb
ci-eqcheck: $(SLICE_EQ)/report.json
ci-check-floorplan: $(SLICE)/3_place.def $(SLICE)/2_pdn.def
	$(call check_floorplan,slice,$(SLICE)/3_place.def,,$(SLICE)/2_pdn.def)
check-floorplan-top: $(TOP)/3_place.def $(SLICE)/views/lsu_slice.lef
	$(call check_floorplan,top,$(TOP)/3_place.def,$(SLICE)/views/lsu_slice.lef)

# The check must fail on a slice that breaks its targets.
check-floorplan-bad:
	mkdir -p build
	! $(call check_floorplan,slice,tests/cases/floorplan_bad/lsu_slice.def,,tests/cases/floorplan_bad/lsu_slice.def) > build/check_floorplan_bad.log 2>&1
	grep '^FAIL' build/check_floorplan_bad.log
	grep -E '^check_floorplan: [1-9][0-9]* failed' build/check_floorplan_bad.log

# the name by which CI asks for the proof
ci-equivalence: ci-eqcheck

# the same checks on the routed databases, with the wires' layers and the keep-out
check-floorplan-routed: $(SLICE)/final.def $(SLICE)/2_pdn.def $(TOP)/final.def $(SLICE)/views/lsu_slice.lef
	$(call check_floorplan,slice,$(SLICE)/final.def,,$(SLICE)/2_pdn.def)
	$(call check_floorplan,top,$(TOP)/final.def,$(SLICE)/views/lsu_slice.lef)

# The routed checks must fail on a slice with a wire on M7, on a top with an
# M2 wire across the keep-out, and on the top judged against the reverse
# clock order of its chains.
check-floorplan-routed-bad: $(SLICE)/final.def $(SLICE)/2_pdn.def $(TOP)/final.def $(SLICE)/views/lsu_slice.lef
	mkdir -p build/floorplan_bad
	python3 scripts/routed_bad_def.py slice $(SLICE)/final.def build/floorplan_bad/lsu_slice.def
	python3 scripts/routed_bad_def.py top $(TOP)/final.def build/floorplan_bad/veldt_lsu.def
	! $(call check_floorplan,slice,build/floorplan_bad/lsu_slice.def,,$(SLICE)/2_pdn.def) > build/floorplan_bad/slice.log 2>&1
	! $(call check_floorplan,top,build/floorplan_bad/veldt_lsu.def,$(SLICE)/views/lsu_slice.lef) > build/floorplan_bad/top.log 2>&1
	grep -H '^FAIL routed_layers' build/floorplan_bad/slice.log
	grep -H '^FAIL keepout_routed' build/floorplan_bad/top.log
	! env SCAN_CLOCK_ORDER="reg_clk clk" $(call check_floorplan,top,$(TOP)/final.def,$(SLICE)/views/lsu_slice.lef) > build/floorplan_bad/order.log 2>&1
	grep -H '^FAIL scan_clock_order: .*passes back from clk to reg_clk' build/floorplan_bad/order.log
	rm -f build/floorplan_bad/lsu_slice.def build/floorplan_bad/veldt_lsu.def

# pictures of the routed levels for the run records and the README
.PHONY: final-pictures
final-pictures: $(SLICE)/final.def $(TOP)/final.def $(SLICE)/views/lsu_slice.lef flow/picture.tcl
	mkdir -p build/pictures
	IMAGE_RESOLUTION=0.25 $(call run_picture,$(SLICE)/final.def,build/pictures/lsu_slice_final.png,)
	IMAGE_RESOLUTION=1.0 $(call run_picture,$(TOP)/final.def,build/pictures/veldt_lsu_final.png,$(SLICE)/views/lsu_slice.lef)
	cp build/pictures/lsu_slice_final.png build/pictures/veldt_lsu_final.png runs/
