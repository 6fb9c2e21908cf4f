# revision A1's and revision B's layouts, as ECOs on revision A's databases
REVB ?= build/revb
REVB_SLICE ?= $(REVB)/lsu_slice
REVB_TOP ?= $(REVB)/veldt_lsu
A1_SLICE := $(A1)/lsu_slice
A1_TOP := $(A1)/veldt_lsu
REVB_SLICE_VIEWS := $(REVB_SLICE)/views/lsu_slice.lef $(REVB_SLICE)/views/lsu_slice_SS.lib $(REVB_SLICE)/views/lsu_slice_FF.lib

# slice
# The ECO takes the place of revision A's floorplan and power grid stages.
# Placement, the clock tree, routing, fill and the views are revision A's own
# stages, run in the revision's own folder, and the clock tree stage adds
# buffers ahead of the clock gates whose enables arrive late.
# $(1) slice folder, with its synthesis in $(1)/synth
define slice_eco
_ := $(call inputs_stamp,$(1)/netlist.inputs,flow/settings.tcl flow/eco_netlist.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(1)/eco.inputs,flow/settings.tcl flow/eco_slice.tcl flow/scan_swap.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(1)/place.inputs,flow/settings.tcl flow/slice_place.tcl flow/scan_stitch.tcl flow/vt_mix.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(1)/cts.inputs,flow/settings.tcl flow/slice_cts.tcl flow/gate_clock.tcl flow/scan_stitch.tcl flow/vt_mix.tcl tools/hooks/slice_tree.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(1)/route.inputs,flow/settings.tcl flow/route.tcl flow/vt_mix.tcl tools/hooks/routed_repair.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(1)/finish.inputs,flow/settings.tcl flow/finish.tcl flow/vt_mix.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(1)/views.inputs,flow/settings.tcl flow/write_views.tcl $(SLICE_SDC))

$(1)/eco_netlist.txt: $(1)/synth.done $(1)/netlist.inputs
	mkdir -p $(1)/logs $(1)/reports
	@$$(call run_laypnr,$(1),flow/eco_netlist.tcl,2_eco_netlist,$$(slice_env) NETLIST=$(1)/synth/synth.v)
	@$$(call check_matches,$(1)/logs/2_eco_netlist.log)
	@grep -E '^eco_netlist' $(1)/logs/2_eco_netlist.log

$(1)/2_pdn.odb: $(SLICE)/2_pdn.odb $(1)/eco_netlist.txt $(1)/eco.inputs
	@$$(call run_laypnr,$(1),flow/eco_slice.tcl,2_eco,$$(slice_env) ECO_NETLIST=$(1)/eco_netlist.txt START_DB=$$(SLICE)/2_pdn.odb)
	@$$(call check_matches,$(1)/logs/2_eco.log)
	@grep -E '^(eco_slice|scan_swap)' $(1)/logs/2_eco.log

$(1)/3_place.odb: $(1)/2_pdn.odb $(1)/place.inputs
	@$$(call run_laypnr,$(1),flow/slice_place.tcl,3_place,$$(slice_env))
	@$$(call check_matches,$(1)/logs/3_place.log)
	@grep -E '^(utilization|worst slack|tns|scan_stitch|vt_mix)' $(1)/logs/3_place.log

$(1)/4_cts.odb: $(1)/3_place.odb $(1)/cts.inputs
	@$$(call run_laypnr,$(1),flow/slice_cts.tcl,4_cts,$$(slice_layout_env))
	@grep -E '^(memory_clock|gate_clock|scan_stitch|vt_mix|worst slack|tns)' $(1)/logs/4_cts.log

$(1)/5_2_route.odb: $(1)/4_cts.odb $(1)/route.inputs
	@$$(call run_laypnr,$(1),flow/route.tcl,5_route,$$(slice_layout_env))
	@grep -E '^(vt_mix|worst slack|tns)|GRT-9010|DRT-9910' $(1)/logs/5_route.log

$(1)/6_final.odb: $(1)/5_2_route.odb $(1)/finish.inputs
	@$$(call run_laypnr,$(1),flow/finish.tcl,6_final,$$(slice_layout_env))
	@grep -E '^(vt_mix|worst slack|tns)' $(1)/logs/6_final.log

$(1)/2_pdn.def: $(1)/2_pdn.odb ;
$(1)/3_place.def $(1)/3_place.v: $(1)/3_place.odb ;
$(1)/4_cts.def: $(1)/4_cts.odb ;
$(1)/5_2_route.def: $(1)/5_2_route.odb ;
$(1)/6_final.def $(1)/6_final.v $(1)/6_final.spef: $(1)/6_final.odb ;

$(1)/final.def: $(1)/6_final.def
	cp $$< $$@
$(1)/final.gds: $(1)/6_final.def flow/gds_merge.py
	@$$(call run_gds_merge,$$<,$$@,$$(SLICE_LEFS),$$(CELL_GDS))

# slice views, one corner a session
$(1)/views/lsu_slice_%.lib: $(1)/6_final.odb $(1)/views.inputs
	@$$(call run_laypnr,$(1),flow/write_views.tcl,views_$$*,DESIGN_NAME=lsu_slice CORNER=$$* LIB_FILES="$$($$*_LIBS)" SDC_FILE=$$(SLICE_SDC))
	@grep -E '^worst slack' $(1)/logs/views_$$*.log
$(1)/views/lsu_slice.lef: $(1)/views/lsu_slice_SS.lib ;
endef

$(eval $(call slice_eco,$(REVB_SLICE)))
$(eval $(call slice_eco,$(A1_SLICE)))
$(eval $(call slice_equivalence,$(A1_SLICE),$(A1)/lsu_slice.f))

# revision A1's top, revision A's top stages on its own netlist and slice
$(eval $(call top_layout,$(A1_TOP),$(A1_SLICE),$(A1)/veldt_lsu.f,$(A1)/rtl.done))

# top
# Revision A1's final top with revision B's slice views: first the routed
# repair of the routing stage on both corners (flow/eco_top.tcl, with the
# hook), then the three rounds of the routed ECO (flow/eco_routed.tcl), each
# on OpenROAD's extraction of the round before.
revb_top_env = SDC_FILE=$(TOP_SDC) LEVEL=top DESIGN_NAME=veldt_lsu HOOKS=tools/hooks \
  SLOW_LIB_FILES="$(call corner_libs,SS) $(REVB_SLICE)/views/lsu_slice_SS.lib" \
  FAST_LIB_FILES="$(call corner_libs,FF) $(REVB_SLICE)/views/lsu_slice_FF.lib" BLOCK_LEFS=$(REVB_SLICE)/views/lsu_slice.lef

_ := $(call inputs_stamp,$(REVB_TOP)/eco.inputs,flow/settings.tcl flow/eco_top.tcl tools/hooks/routed_repair.tcl flow/extract.tcl flow/eco_routed.tcl flow/vt_mix.tcl $(TOP_SDC))

$(REVB_TOP)/6_0_repair.odb: $(A1_TOP)/6_final.odb $(REVB_SLICE_VIEWS) $(REVB_TOP)/eco.inputs
	mkdir -p $(REVB_TOP)/logs $(REVB_TOP)/reports
	@$(call run_laypnr,$(REVB_TOP),flow/eco_top.tcl,6_0_repair,$(revb_top_env) START_DB=$(A1_TOP)/6_final.odb ECO_OUT=6_0_repair)
	@grep -E '^(eco_top|vt_mix|worst slack)' $(REVB_TOP)/logs/6_0_repair.log
$(REVB_TOP)/6_0_repair.def: $(REVB_TOP)/6_0_repair.odb ;
$(REVB_TOP)/6_0_repair.rcx.spef: $(REVB_TOP)/6_0_repair.odb
	@$(call run_extract,$(REVB_TOP),$(REVB_TOP)/6_0_repair.def,$@,$(REVB_SLICE)/views/lsu_slice.lef,extract_6_0)
$(REVB_TOP)/6_1_setup.odb: $(REVB_TOP)/6_0_repair.rcx.spef
	@$(call eco_round,$(REVB_TOP),$(REVB_TOP)/6_0_repair.odb,$<,6_1_setup,$(revb_top_env),ECO_CORNER=slow ECO_GATES=0)
$(REVB_TOP)/6_1_setup.def: $(REVB_TOP)/6_1_setup.odb ;
$(REVB_TOP)/6_1_setup.rcx.spef: $(REVB_TOP)/6_1_setup.odb
	@$(call run_extract,$(REVB_TOP),$(REVB_TOP)/6_1_setup.def,$@,$(REVB_SLICE)/views/lsu_slice.lef,extract_6_1)
$(REVB_TOP)/6_2_hold.odb: $(REVB_TOP)/6_1_setup.rcx.spef
	@$(call eco_round,$(REVB_TOP),$(REVB_TOP)/6_1_setup.odb,$<,6_2_hold,$(revb_top_env),ECO_CORNER=fast ECO_GATES=0)
$(REVB_TOP)/6_2_hold.def: $(REVB_TOP)/6_2_hold.odb ;
$(REVB_TOP)/6_2_hold.rcx.spef: $(REVB_TOP)/6_2_hold.odb
	@$(call run_extract,$(REVB_TOP),$(REVB_TOP)/6_2_hold.def,$@,$(REVB_SLICE)/views/lsu_slice.lef,extract_6_2)
$(REVB_TOP)/6_final.odb: $(REVB_TOP)/6_2_hold.rcx.spef
	@$(call eco_round,$(REVB_TOP),$(REVB_TOP)/6_2_hold.odb,$<,6_final,$(revb_top_env),ECO_CORNER=slow ECO_GATES=0)
$(REVB_TOP)/6_final.def $(REVB_TOP)/6_final.v: $(REVB_TOP)/6_final.odb ;
$(REVB_TOP)/6_final.spef: $(REVB_TOP)/6_final.odb
	@$(call run_extract,$(REVB_TOP),$(REVB_TOP)/6_final.def,$@,$(REVB_SLICE)/views/lsu_slice.lef,extract_6_final)

$(REVB_TOP)/final.def: $(REVB_TOP)/6_final.def
	cp $< $@
$(REVB_TOP)/final.gds: $(REVB_TOP)/6_final.def $(REVB_SLICE)/final.gds flow/gds_merge.py
	@$(call run_gds_merge,$<,$@,$(CELL_LEFS) $(REVB_SLICE)/views/lsu_slice.lef,$(CELL_GDS) $(REVB_SLICE)/final.gds)

.PHONY: revb-slice-eco revb-slice-place revb-slice-cts revb-slice-route revb-slice-final revb-slice-views
.PHONY: revb-top-final
revb-slice-eco: $(REVB_SLICE)/2_pdn.odb
revb-slice-place: $(REVB_SLICE)/3_place.odb
revb-slice-cts: $(REVB_SLICE)/4_cts.odb
revb-slice-route: $(REVB_SLICE)/5_2_route.odb
revb-slice-final: $(REVB_SLICE)/final.def $(REVB_SLICE)/final.gds revb-slice-views
revb-slice-views: $(REVB_SLICE)/views/lsu_slice_SS.lib $(REVB_SLICE)/views/lsu_slice_TT.lib $(REVB_SLICE)/views/lsu_slice_FF.lib
revb-top-final: $(REVB_TOP)/final.def $(REVB_TOP)/final.gds $(REVB_TOP)/6_final.spef

# revision B's slice held to the floorplan and scan targets, placed and routed;
# its utilization is reported, not held to revision A's (design review RB-5)
.PHONY: revb-check-floorplan
revb-check-floorplan: $(REVB_SLICE)/3_place.def $(REVB_SLICE)/final.def $(REVB_SLICE)/2_pdn.def
	UTILIZATION=report $(call check_floorplan,slice,$(REVB_SLICE)/3_place.def,,$(REVB_SLICE)/2_pdn.def)
	UTILIZATION=report $(call check_floorplan,slice,$(REVB_SLICE)/final.def,,$(REVB_SLICE)/2_pdn.def)

.PHONY: a1-slice-place a1-slice-equivalence a1-slice-final a1-slice-views a1-top-place a1-top-final a1-check-floorplan
a1-slice-place: $(A1_SLICE)/3_place.odb
a1-slice-equivalence: $(A1_SLICE)/eqcheck/report.json
a1-top-place: $(A1_TOP)/3_place.odb
a1-slice-final: $(A1_SLICE)/final.def $(A1_SLICE)/final.gds a1-slice-views
a1-slice-views: $(A1_SLICE)/views/lsu_slice_SS.lib $(A1_SLICE)/views/lsu_slice_TT.lib $(A1_SLICE)/views/lsu_slice_FF.lib
a1-top-final: $(A1_TOP)/final.def $(A1_TOP)/final.gds $(A1_TOP)/6_final.spef

# revision A1 held to the floorplan and scan targets, placed (CI) and also
# routed (make signoff), at both levels
.PHONY: a1-check-floorplan-slice a1-check-floorplan-top
a1-check-floorplan-slice: $(A1_SLICE)/3_place.def $(A1_SLICE)/2_pdn.def
	$(call check_floorplan,slice,$(A1_SLICE)/3_place.def,,$(A1_SLICE)/2_pdn.def)
a1-check-floorplan-top: $(A1_TOP)/3_place.def $(A1_SLICE)/views/lsu_slice.lef
	$(call check_floorplan,top,$(A1_TOP)/3_place.def,$(A1_SLICE)/views/lsu_slice.lef)
a1-check-floorplan: a1-check-floorplan-slice a1-check-floorplan-top $(A1_SLICE)/final.def $(A1_TOP)/final.def
	$(call check_floorplan,slice,$(A1_SLICE)/final.def,,$(A1_SLICE)/2_pdn.def)
	$(call check_floorplan,top,$(A1_TOP)/final.def,$(A1_SLICE)/views/lsu_slice.lef)
