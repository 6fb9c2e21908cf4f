FLAT_TOP ?= $(TOP)
FLAT_BLOCK ?= $(SLICE)
FLAT_TIMING := build/flat_timing
FLAT_TIMING_BAD := build/hflat
FLAT_UNANNOTATED_LIMIT ?= 10

# One session a corner, each on 4 threads and one after the other, so that a
# corner's libraries are the only ones loaded. The summary line is printed on
# success, the error lines otherwise.
flat_session = rm -f $(3).rpt; \
  { env PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=veldt_lsu BLOCK_NAME=lsu_slice MODE=$(1) CORNER=$(2) \
    LIB_FILES="$($(2)_LIBS)" SDC_FILE=$(4) TOP_NETLIST=$(FLAT_TOP)/6_final.v TOP_SPEF=$(FLAT_TOP)/6_final.spef \
    BLOCK_NETLIST=$(if $(6),$(6),$(FLAT_BLOCK)/6_final.v) BLOCK_SPEF=$(5) UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) REPORT_FILE=$(3).rpt \
    timeout 1200 $(LAYPNR) -no_init -threads 4 -exit scripts/flat_timing.tcl > $(3).log 2>&1 \
    && grep -h '^flat_timing ' $(3).log; } \
  || { grep -h -e '^flat_timing ' -e '^Error' -e '^\[ERROR' $(3).log; echo "flat timing $(1) $(2) failed, see $(3).log"; false; }

.PHONY: flat-timing flat-timing-bad

flat-timing:
	@mkdir -p $(FLAT_TIMING)
	@echo "flat timing of $(FLAT_TOP) with $(FLAT_BLOCK)"
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,SS FF, \
	  $(call flat_session,$(mode),$(corner),$(FLAT_TIMING)/$(mode)_$(corner),constraints/veldt_lsu.$(mode).sdc,$(FLAT_BLOCK)/6_final.spef) || status=1;)) \
	exit $$status

# The check must fail on a clock period that the layout cannot meet, a missing
# block SPEF, a block SPEF cut short, a block netlist without the block's module
# and a constraint that matches nothing.
flat-timing-bad:
	@mkdir -p $(FLAT_TIMING_BAD)
	sed 's/-period 909 /-period 700 /' constraints/veldt_lsu.func.sdc > $(FLAT_TIMING_BAD)/short_period.sdc
	! { $(call flat_session,func,SS,$(FLAT_TIMING_BAD)/short_period,$(FLAT_TIMING_BAD)/short_period.sdc,$(FLAT_BLOCK)/6_final.spef); }
	grep -q 'negative slack in func at SS' $(FLAT_TIMING_BAD)/short_period.log
	! { $(call flat_session,func,SS,$(FLAT_TIMING_BAD)/missing_spef,constraints/veldt_lsu.func.sdc,$(FLAT_TIMING_BAD)/missing.spef); }
	grep -q 'missing.spef' $(FLAT_TIMING_BAD)/missing_spef.log
	{ cat constraints/veldt_lsu.func.sdc; echo 'set_false_path -to [get_ports no_such_port]'; } > $(FLAT_TIMING_BAD)/unmatched.sdc
	! { $(call flat_session,func,SS,$(FLAT_TIMING_BAD)/unmatched,$(FLAT_TIMING_BAD)/unmatched.sdc,$(FLAT_BLOCK)/6_final.spef); }
	grep -q 'match nothing' $(FLAT_TIMING_BAD)/unmatched.log
	awk '/^\*D_NET/ { nets++ } nets > 60000 { exit } { print }' $(FLAT_BLOCK)/6_final.spef > $(FLAT_TIMING_BAD)/short.spef
	! { $(call flat_session,func,SS,$(FLAT_TIMING_BAD)/short_spef,constraints/veldt_lsu.func.sdc,$(FLAT_TIMING_BAD)/short.spef); }
	grep -q 'nets have no parasitics' $(FLAT_TIMING_BAD)/short_spef.log
	: > $(FLAT_TIMING_BAD)/empty.v
	! { $(call flat_session,func,SS,$(FLAT_TIMING_BAD)/no_module,constraints/veldt_lsu.func.sdc,$(FLAT_BLOCK)/6_final.spef,$(FLAT_TIMING_BAD)/empty.v); }
	grep -q 'lsu_slice not found' $(FLAT_TIMING_BAD)/no_module.log
	rm -f $(FLAT_TIMING_BAD)/short.spef
