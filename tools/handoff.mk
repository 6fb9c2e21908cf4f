HANDOFF := build/handoff
HANDOFF_REVISIONS ?= a1 revb
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Revision A comes from the normal build, the start of the ECOs. Revision
# A1's and revision B's flows fill their own folders with the same file
# names.
REVA_SLICE ?= $(SLICE)
REVA_TOP ?= $(TOP)
A1_SLICE ?= build/a1/lsu_slice
A1_TOP ?= build/a1/veldt_lsu
REVB_SLICE ?= build/revb/lsu_slice
REVB_TOP ?= build/revb/veldt_lsu

HANDOFF_SDC := $(foreach level,lsu_slice veldt_lsu,$(HANDOFF_MODES:%=constraints/$(level).%.sdc))
_ := $(foreach revision,reva a1 revb,$(call inputs_stamp,$(HANDOFF)/stamps/$(revision).views.inputs,flow/write_views.tcl $(TOP_SDC)))
_ := $(foreach revision,reva a1 revb,$(call inputs_stamp,$(HANDOFF)/stamps/$(revision).handoff.inputs,flow/write_handoff.tcl $(HANDOFF_SDC)))

# top views, one corner a session
# $(1) revision, $(2) top folder, $(3) slice folder
define top_views
$(2)/views/veldt_lsu_%.lib: $(2)/6_final.odb $(2)/6_final.spef $(3)/views/lsu_slice_%.lib $(HANDOFF)/stamps/$(1).views.inputs
	mkdir -p $(2)/logs
	@$$(call run_laypnr,$(2),flow/write_views.tcl,views_$$*,DESIGN_NAME=veldt_lsu CORNER=$$* LIB_FILES="$$(call corner_libs,$$*) $(3)/views/lsu_slice_$$*.lib" SDC_FILE=$(TOP_SDC))
	@grep -E '^worst slack' $(2)/logs/views_$$*.log
$(2)/views/veldt_lsu.lef: $(2)/views/veldt_lsu_SS.lib ;
endef

# supply netlist and resolved constraints, one session a mode
# $(1) revision, $(2) level folder, $(3) design, $(4) libraries at SS
define handoff_sessions
$(HANDOFF)/$(1)/$(3)/$(3).%.sdc: $(2)/6_final.odb $(2)/6_final.spef $(4) $(HANDOFF)/stamps/$(1).handoff.inputs
	mkdir -p $(HANDOFF)/$(1)/$(3)
	@$$(call run_laypnr,$(2),flow/write_handoff.tcl,handoff_$$*,DESIGN_NAME=$(3) MODE=$$* OUT_DIR=$(HANDOFF)/$(1)/$(3) \
	  LIB_FILES="$$(SS_LIBS) $(filter %.lib,$(4))" SDC_FILE=constraints/$(3).$$*.sdc)
	@grep -E '^worst slack' $(2)/logs/handoff_$$*.log
$(HANDOFF)/$(1)/$(3)/$(3).supply.v: $(HANDOFF)/$(1)/$(3)/$(3).func.sdc ;
endef

# one level of one revision
# $(1) revision, $(2) level folder, $(3) design
define handoff_level
$(HANDOFF)/$(1)/$(3)/$(3).gds: $(2)/final.gds
	mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(3)/$(3).lef: $(2)/views/$(3).lef
	mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(3)/$(3)_%.lib: $(2)/views/$(3)_%.lib
	mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(3)/$(3).v: $(2)/6_final.v
	mkdir -p $$(@D) && cp $$< $$@
# The flow extracts once, with the platform's one set of rules, so every
# corner's SPEF is a copy of the same extraction.
$(HANDOFF)/$(1)/$(3)/$(3)_%.spef: $(2)/6_final.spef
	mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(3)/files.md5: $(addprefix $(HANDOFF)/$(1)/$(3)/$(3),.gds .lef .v .supply.v $(HANDOFF_CORNERS:%=_%.lib) \
  $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=.%.sdc))
	cd $$(@D) && md5sum $$(notdir $$^) > $$(@F)
endef

$(eval $(call top_views,reva,$(REVA_TOP),$(REVA_SLICE)))
$(eval $(call handoff_sessions,reva,$(REVA_SLICE),lsu_slice,))
$(eval $(call handoff_sessions,reva,$(REVA_TOP),veldt_lsu,$(REVA_SLICE)/views/lsu_slice_SS.lib))
$(eval $(call handoff_level,reva,$(REVA_SLICE),lsu_slice))
$(eval $(call handoff_level,reva,$(REVA_TOP),veldt_lsu))

$(eval $(call top_views,a1,$(A1_TOP),$(A1_SLICE)))
$(eval $(call handoff_sessions,a1,$(A1_SLICE),lsu_slice,))
$(eval $(call handoff_sessions,a1,$(A1_TOP),veldt_lsu,$(A1_SLICE)/views/lsu_slice_SS.lib))
$(eval $(call handoff_level,a1,$(A1_SLICE),lsu_slice))
$(eval $(call handoff_level,a1,$(A1_TOP),veldt_lsu))

$(eval $(call top_views,revb,$(REVB_TOP),$(REVB_SLICE)))
$(eval $(call handoff_sessions,revb,$(REVB_SLICE),lsu_slice,))
$(eval $(call handoff_sessions,revb,$(REVB_TOP),veldt_lsu,$(REVB_SLICE)/views/lsu_slice_SS.lib))
$(eval $(call handoff_level,revb,$(REVB_SLICE),lsu_slice))
$(eval $(call handoff_level,revb,$(REVB_TOP),veldt_lsu))

.PHONY: handoff handoff-reva handoff-a1 handoff-revb top-views
top-views: $(HANDOFF_CORNERS:%=$(TOP)/views/veldt_lsu_%.lib)
handoff-reva: $(HANDOFF)/reva/lsu_slice/files.md5 $(HANDOFF)/reva/veldt_lsu/files.md5
handoff-a1: $(HANDOFF)/a1/lsu_slice/files.md5 $(HANDOFF)/a1/veldt_lsu/files.md5
handoff-revb: $(HANDOFF)/revb/lsu_slice/files.md5 $(HANDOFF)/revb/veldt_lsu/files.md5
handoff: $(HANDOFF_REVISIONS:%=handoff-%)
