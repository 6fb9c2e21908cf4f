# revision B's layout, as ECOs on revision A's databases
REVB ?= build/revb
REVB_SLICE ?= $(REVB)/lsu_slice
REVB_TOP ?= $(REVB)/veldt_lsu
REVB_SLICE_SYNTH ?= $(REVB_SLICE)/synth.done
REVB_SLICE_NETLIST ?= $(REVB_SLICE)/synth/synth.v
REVB_SLICE_VIEWS := $(REVB_SLICE)/views/lsu_slice.lef $(REVB_SLICE)/views/lsu_slice_SS.lib $(REVB_SLICE)/views/lsu_slice_FF.lib

# slice
# The ECO takes the place of revision A's floorplan and power grid stages.
# Placement, the clock tree, routing, fill and the views are revision A's own
# stages, run in revision B's folder, and the clock tree stage adds buffers
# ahead of the clock gates whose enables arrive late.
_ := $(call inputs_stamp,$(REVB_SLICE)/netlist.inputs,flow/settings.tcl flow/eco_netlist.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(REVB_SLICE)/eco.inputs,flow/settings.tcl flow/eco_slice.tcl flow/scan_swap.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(REVB_SLICE)/place.inputs,flow/settings.tcl flow/slice_place.tcl flow/scan_stitch.tcl flow/vt_mix.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(REVB_SLICE)/cts.inputs,flow/settings.tcl flow/slice_cts.tcl flow/gate_clock.tcl flow/scan_stitch.tcl flow/vt_mix.tcl tools/hooks/slice_tree.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(REVB_SLICE)/route.inputs,flow/settings.tcl flow/route.tcl flow/vt_mix.tcl tools/hooks/routed_repair.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(REVB_SLICE)/finish.inputs,flow/settings.tcl flow/finish.tcl flow/vt_mix.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(REVB_SLICE)/views.inputs,flow/settings.tcl flow/write_views.tcl $(SLICE_SDC))

$(REVB_SLICE)/eco_netlist.txt: $(REVB_SLICE_SYNTH) $(REVB_SLICE)/netlist.inputs
	mkdir -p $(REVB_SLICE)/logs $(REVB_SLICE)/reports
	@$(call run_laypnr,$(REVB_SLICE),flow/eco_netlist.tcl,2_eco_netlist,$(slice_env) NETLIST=$(REVB_SLICE_NETLIST))
	@$(call check_matches,$(REVB_SLICE)/logs/2_eco_netlist.log)
	@grep -E '^eco_netlist' $(REVB_SLICE)/logs/2_eco_netlist.log

$(REVB_SLICE)/2_pdn.odb: $(SLICE)/2_pdn.odb $(REVB_SLICE)/eco_netlist.txt $(REVB_SLICE)/eco.inputs
	@$(call run_laypnr,$(REVB_SLICE),flow/eco_slice.tcl,2_eco,$(slice_env) ECO_NETLIST=$(REVB_SLICE)/eco_netlist.txt START_DB=$(SLICE)/2_pdn.odb)
	@$(call check_matches,$(REVB_SLICE)/logs/2_eco.log)
	@grep -E '^(eco_slice|scan_swap)' $(REVB_SLICE)/logs/2_eco.log

$(REVB_SLICE)/3_place.odb: $(REVB_SLICE)/2_pdn.odb $(REVB_SLICE)/place.inputs
	@$(call run_laypnr,$(REVB_SLICE),flow/slice_place.tcl,3_place,$(slice_env))
	@$(call check_matches,$(REVB_SLICE)/logs/3_place.log)
	@grep -E '^(utilization|worst slack|tns|scan_stitch|vt_mix)' $(REVB_SLICE)/logs/3_place.log

$(REVB_SLICE)/4_cts.odb: $(REVB_SLICE)/3_place.odb $(REVB_SLICE)/cts.inputs
	@$(call run_laypnr,$(REVB_SLICE),flow/slice_cts.tcl,4_cts,$(slice_layout_env))
	@grep -E '^(memory_clock|gate_clock|scan_stitch|vt_mix|worst slack|tns)' $(REVB_SLICE)/logs/4_cts.log

$(REVB_SLICE)/5_2_route.odb: $(REVB_SLICE)/4_cts.odb $(REVB_SLICE)/route.inputs
	@$(call run_laypnr,$(REVB_SLICE),flow/route.tcl,5_route,$(slice_layout_env))
	@grep -E '^(vt_mix|worst slack|tns)|GRT-9010|DRT-9910' $(REVB_SLICE)/logs/5_route.log

$(REVB_SLICE)/6_final.odb: $(REVB_SLICE)/5_2_route.odb $(REVB_SLICE)/finish.inputs
	@$(call run_laypnr,$(REVB_SLICE),flow/finish.tcl,6_final,$(slice_layout_env))
	@grep -E '^(vt_mix|worst slack|tns)' $(REVB_SLICE)/logs/6_final.log

$(REVB_SLICE)/2_pdn.def: $(REVB_SLICE)/2_pdn.odb ;
$(REVB_SLICE)/3_place.def $(REVB_SLICE)/3_place.v: $(REVB_SLICE)/3_place.odb ;
$(REVB_SLICE)/4_cts.def: $(REVB_SLICE)/4_cts.odb ;
$(REVB_SLICE)/5_2_route.def: $(REVB_SLICE)/5_2_route.odb ;
$(REVB_SLICE)/6_final.def $(REVB_SLICE)/6_final.v $(REVB_SLICE)/6_final.spef: $(REVB_SLICE)/6_final.odb ;

$(REVB_SLICE)/final.def: $(REVB_SLICE)/6_final.def
	cp $< $@
$(REVB_SLICE)/final.gds: $(REVB_SLICE)/6_final.def flow/gds_merge.py
	@$(call run_gds_merge,$<,$@,$(SLICE_LEFS),$(CELL_GDS))

# slice views, one corner a session
$(REVB_SLICE)/views/lsu_slice_%.lib: $(REVB_SLICE)/6_final.odb $(REVB_SLICE)/views.inputs
	@$(call run_laypnr,$(REVB_SLICE),flow/write_views.tcl,views_$*,DESIGN_NAME=lsu_slice CORNER=$* LIB_FILES="$($*_LIBS)" SDC_FILE=$(SLICE_SDC))
	@grep -E '^worst slack' $(REVB_SLICE)/logs/views_$*.log
$(REVB_SLICE)/views/lsu_slice.lef: $(REVB_SLICE)/views/lsu_slice_SS.lib ;

# top
# Revision A's final top with revision B's slice views: first the routed
# repair of the routing stage on both corners (flow/eco_top.tcl, with the
# hook), then the three rounds of the routed ECO (flow/eco_routed.tcl), each
# on OpenROAD's extraction of the round before.
revb_top_env = SDC_FILE=$(TOP_SDC) LEVEL=top DESIGN_NAME=veldt_lsu HOOKS=tools/hooks \
  SLOW_LIB_FILES="$(call corner_libs,SS) $(REVB_SLICE)/views/lsu_slice_SS.lib" \
  FAST_LIB_FILES="$(call corner_libs,FF) $(REVB_SLICE)/views/lsu_slice_FF.lib" BLOCK_LEFS=$(REVB_SLICE)/views/lsu_slice.lef

_ := $(call inputs_stamp,$(REVB_TOP)/eco.inputs,flow/settings.tcl flow/eco_top.tcl tools/hooks/routed_repair.tcl flow/extract.tcl flow/eco_routed.tcl flow/vt_mix.tcl $(TOP_SDC))

$(REVB_TOP)/6_0_repair.odb: $(TOP)/6_final.odb $(REVB_SLICE_VIEWS) $(REVB_TOP)/eco.inputs
	mkdir -p $(REVB_TOP)/logs $(REVB_TOP)/reports
	@$(call run_laypnr,$(REVB_TOP),flow/eco_top.tcl,6_0_repair,$(revb_top_env) START_DB=$(TOP)/6_final.odb ECO_OUT=6_0_repair)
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
