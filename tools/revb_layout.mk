# revision A1's and revision B's layouts, as ECOs on revision A's databases
REVB ?= build/revb
REVB_SLICE ?= $(REVB)/lsu_slice
REVB_TOP ?= $(REVB)/veldt_lsu
A1_SLICE := $(A1)/lsu_slice
A1_TOP := $(A1)/veldt_lsu

# slice
# The ECO takes the place of revision A's floorplan and power grid stages.
# Placement, the clock tree, routing, fill and the views are revision A's own
# stages, run in the revision's own folder, and the clock tree stage adds
# buffers ahead of the clock gates whose enables arrive late.
# $(1) slice folder, with its synthesized netlist $(1)/synth.v
define slice_eco
_ := $(call inputs_stamp,$(1)/netlist.inputs,flow/settings.tcl flow/eco_netlist.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(1)/eco.inputs,flow/settings.tcl flow/eco_slice.tcl flow/scan_swap.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(1)/place.inputs,flow/settings.tcl flow/slice_place.tcl flow/scan_stitch.tcl flow/vt_mix.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(1)/cts.inputs,flow/settings.tcl flow/slice_cts.tcl flow/gate_clock.tcl flow/scan_stitch.tcl flow/vt_mix.tcl tools/hooks/slice_tree.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(1)/route.inputs,flow/settings.tcl flow/route.tcl flow/vt_mix.tcl tools/hooks/routed_repair.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(1)/finish.inputs,flow/settings.tcl flow/finish.tcl flow/vt_mix.tcl $(SLICE_SDC))
_ := $(call inputs_stamp,$(1)/views.inputs,flow/settings.tcl flow/write_views.tcl $(SLICE_SDC))

$(1)/eco_netlist.txt: $(1)/synth.v $(1)/netlist.inputs
	mkdir -p $(1)/logs $(1)/reports
	@$$(call run_laypnr,$(1),flow/eco_netlist.tcl,2_eco_netlist,$$(slice_env) NETLIST=$(1)/synth.v)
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

# revision A1's top netlist, for the sign-off command's proofs
$(eval $(call top_synth,$(A1_TOP),$(A1)/veldt_lsu.f,$(A1)/rtl.done))

# tops
# A top ECO on a routed top: a first stage on the start database, then the
# three rounds of the routed ECO (flow/eco_routed.tcl), each on OpenROAD's
# extraction of the stage before. Revision A1's first stage makes the port
# mends in cells on revision A's final top (flow/eco_ports.tcl). Revision B's
# is the routed repair of the routing stage on both corners, on revision
# A1's final top with revision B's slice views (flow/eco_top.tcl, with the
# hook).
eco_top_env = SDC_FILE=$(TOP_SDC) LEVEL=top DESIGN_NAME=veldt_lsu HOOKS=tools/hooks \
  SLOW_LIB_FILES="$(call corner_libs,SS) $(1)/views/lsu_slice_SS.lib" \
  FAST_LIB_FILES="$(call corner_libs,FF) $(1)/views/lsu_slice_FF.lib" BLOCK_LEFS=$(1)/views/lsu_slice.lef

# $(1) top folder, $(2) slice folder, $(3) start database, $(4) first stage's
# script, $(5) first stage's name
define top_eco
_ := $(call inputs_stamp,$(1)/eco.inputs,flow/settings.tcl $(4) tools/hooks/routed_repair.tcl flow/extract.tcl flow/eco_routed.tcl flow/vt_mix.tcl $(TOP_SDC))

$(1)/$(5).odb: $(3) $(2)/views/lsu_slice.lef $(2)/views/lsu_slice_SS.lib $(2)/views/lsu_slice_FF.lib $(1)/eco.inputs
	mkdir -p $(1)/logs $(1)/reports
	@$$(call run_laypnr,$(1),$(4),$(5),$$(call eco_top_env,$(2)) START_DB=$(3) ECO_OUT=$(5))
	@grep -E '^(eco_top|eco_ports|vt_mix|worst slack)' $(1)/logs/$(5).log
$(1)/$(5).def: $(1)/$(5).odb ;
$(1)/$(5).rcx.spef: $(1)/$(5).odb
	@$$(call run_extract,$(1),$(1)/$(5).def,$$@,$(2)/views/lsu_slice.lef,extract_6_0)
$(1)/6_1_setup.odb: $(1)/$(5).rcx.spef
	@$$(call eco_round,$(1),$(1)/$(5).odb,$$<,6_1_setup,$$(call eco_top_env,$(2)),ECO_CORNER=slow ECO_GATES=0)
$(1)/6_1_setup.def: $(1)/6_1_setup.odb ;
$(1)/6_1_setup.rcx.spef: $(1)/6_1_setup.odb
	@$$(call run_extract,$(1),$(1)/6_1_setup.def,$$@,$(2)/views/lsu_slice.lef,extract_6_1)
$(1)/6_2_hold.odb: $(1)/6_1_setup.rcx.spef
	@$$(call eco_round,$(1),$(1)/6_1_setup.odb,$$<,6_2_hold,$$(call eco_top_env,$(2)),ECO_CORNER=fast ECO_GATES=0)
$(1)/6_2_hold.def: $(1)/6_2_hold.odb ;
$(1)/6_2_hold.rcx.spef: $(1)/6_2_hold.odb
	@$$(call run_extract,$(1),$(1)/6_2_hold.def,$$@,$(2)/views/lsu_slice.lef,extract_6_2)
$(1)/6_final.odb: $(1)/6_2_hold.rcx.spef
	@$$(call eco_round,$(1),$(1)/6_2_hold.odb,$$<,6_final,$$(call eco_top_env,$(2)),ECO_CORNER=slow ECO_GATES=0)
$(1)/6_final.def $(1)/6_final.v: $(1)/6_final.odb ;
$(1)/6_final.spef: $(1)/6_final.odb
	@$$(call run_extract,$(1),$(1)/6_final.def,$$@,$(2)/views/lsu_slice.lef,extract_6_final)

$(1)/final.def: $(1)/6_final.def
	cp $$< $$@
$(1)/final.gds: $(1)/6_final.def $(2)/final.gds flow/gds_merge.py
	@$$(call run_gds_merge,$$<,$$@,$$(CELL_LEFS) $(2)/views/lsu_slice.lef,$$(CELL_GDS) $(2)/final.gds)
endef

$(eval $(call top_eco,$(A1_TOP),$(A1_SLICE),$(TOP)/6_final.odb,flow/eco_ports.tcl,6_0_ports))
$(eval $(call top_eco,$(REVB_TOP),$(REVB_SLICE),$(A1_TOP)/6_final.odb,flow/eco_top.tcl,6_0_repair))

.PHONY: revb-slice-eco revb-slice-place revb-slice-cts revb-slice-route revb-slice-final revb-slice-views
.PHONY: revb-top-final
revb-slice-eco: $(REVB_SLICE)/2_pdn.odb
revb-slice-place: $(REVB_SLICE)/3_place.odb
revb-slice-cts: $(REVB_SLICE)/4_cts.odb
revb-slice-route: $(REVB_SLICE)/5_2_route.odb
revb-slice-final: $(REVB_SLICE)/final.def $(REVB_SLICE)/final.gds revb-slice-views
revb-slice-views: $(REVB_SLICE)/views/lsu_slice_SS.lib $(REVB_SLICE)/views/lsu_slice_TT.lib $(REVB_SLICE)/views/lsu_slice_FF.lib
revb-top-final: $(REVB_TOP)/final.def $(REVB_TOP)/final.gds $(REVB_TOP)/6_final.spef $(A1_TOP)/synth.v

# revision B's slice held to the floorplan and scan targets, placed and routed;
# its utilization is reported, not held to revision A's (design review RB-5)
.PHONY: revb-check-floorplan
revb-check-floorplan: $(REVB_SLICE)/3_place.def $(REVB_SLICE)/final.def $(REVB_SLICE)/2_pdn.def
	UTILIZATION=report $(call check_floorplan,slice,$(REVB_SLICE)/3_place.def,,$(REVB_SLICE)/2_pdn.def)
	UTILIZATION=report $(call check_floorplan,slice,$(REVB_SLICE)/final.def,,$(REVB_SLICE)/2_pdn.def)

.PHONY: a1-slice-place a1-slice-equivalence a1-slice-final a1-slice-views a1-top-final a1-check-floorplan
a1-slice-place: $(A1_SLICE)/3_place.odb
a1-slice-equivalence: $(A1_SLICE)/eqcheck/report.json
a1-slice-final: $(A1_SLICE)/final.def $(A1_SLICE)/final.gds a1-slice-views
a1-slice-views: $(A1_SLICE)/views/lsu_slice_SS.lib $(A1_SLICE)/views/lsu_slice_TT.lib $(A1_SLICE)/views/lsu_slice_FF.lib
# The tops' sign-off configurations read revision A1's top netlist for their
# proofs, though no ECO is built from it.
a1-top-final: $(A1_TOP)/final.def $(A1_TOP)/final.gds $(A1_TOP)/6_final.spef $(A1_TOP)/synth.v

# revision A1 held to the floorplan and scan targets, the slice placed (CI)
# and both levels routed (make signoff)
.PHONY: a1-check-floorplan-slice
a1-check-floorplan-slice: $(A1_SLICE)/3_place.def $(A1_SLICE)/2_pdn.def
	$(call check_floorplan,slice,$(A1_SLICE)/3_place.def,,$(A1_SLICE)/2_pdn.def)
a1-check-floorplan: a1-check-floorplan-slice $(A1_SLICE)/final.def $(A1_TOP)/final.def
	$(call check_floorplan,slice,$(A1_SLICE)/final.def,,$(A1_SLICE)/2_pdn.def)
	$(call check_floorplan,top,$(A1_TOP)/final.def,$(A1_SLICE)/views/lsu_slice.lef)

# routed pictures of revision A1's levels for runs/
.PHONY: a1-final-pictures
a1-final-pictures: $(A1_SLICE)/final.def $(A1_TOP)/final.def $(A1_SLICE)/views/lsu_slice.lef flow/picture.tcl
	mkdir -p build/pictures
	IMAGE_RESOLUTION=0.25 $(call run_picture,$(A1_SLICE)/final.def,build/pictures/lsu_slice_a1_final.png,)
	IMAGE_RESOLUTION=1.0 $(call run_picture,$(A1_TOP)/final.def,build/pictures/veldt_lsu_a1_final.png,$(A1_SLICE)/views/lsu_slice.lef)
	cp build/pictures/lsu_slice_a1_final.png build/pictures/veldt_lsu_a1_final.png runs/
