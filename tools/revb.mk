# synthesis of the patched copies' slices, which eco/eco.mk writes
REVB_SLICE := $(REVB)/lsu_slice

# $(1) copy folder
define copy_slice_synth
$(1)/lsu_slice/synth.done: $(1)/rtl.done tools/synth_slice.tcl $(SLICE_SDC)
	mkdir -p $(1)/lsu_slice/logs $(1)/lsu_slice/synth
	@$$(call run_gatesyn,$(1)/lsu_slice,tools/synth_slice.tcl,$(1)/lsu_slice.f)
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(1)/lsu_slice/logs/synth.log | tee $(1)/lsu_slice/synth/results.txt
	$$(call keep_if_changed,$(1)/lsu_slice/synth/synth.v,$(1)/lsu_slice/synth.v)
	touch $$@
$(1)/lsu_slice/synth.v: $(1)/lsu_slice/synth.done ;
endef

$(eval $(call copy_slice_synth,$(REVB)))
$(eval $(call copy_slice_synth,$(A1)))

.PHONY: revb-slice-synth a1-slice-synth revb-encoder-paths revb-synth-paths
revb-slice-synth: $(REVB_SLICE)/synth.done
a1-slice-synth: $(A1)/lsu_slice/synth.done

# setup paths of the encoder and packer in revision A's routed slice
REVB_BASE ?= $(SLICE)

revb-encoder-paths: $(REVB_BASE)/6_final.odb $(REVB_BASE)/6_final.spef eco/encoder_paths.tcl
	mkdir -p $(REVB)/logs
	@$(call run_laypnr,$(REVB),eco/encoder_paths.tcl,encoder_paths,$(slice_env) BASE_DIR=$(REVB_BASE) BLOCK_LEFS="$(MEMORY_LEFS)")
	grep -E 'slack \(|^Startpoint:|^Endpoint:|^u_.* [-0-9.]+$$' $(REVB)/logs/encoder_paths.log

# encoder and packer paths of both revisions' synthesized slices, ideal clocks
revb-synth-paths: $(REVB_BASE)/synth.v $(REVB_SLICE)/synth.done eco/synth_paths.tcl
	mkdir -p $(REVB)/logs
	@$(call run_laypnr,$(REVB),eco/synth_paths.tcl,synth_paths_a,$(slice_env) NETLIST=$(REVB_BASE)/synth.v BLOCK_LEFS="$(MEMORY_LEFS)")
	@$(call run_laypnr,$(REVB),eco/synth_paths.tcl,synth_paths_b,$(slice_env) NETLIST=$(REVB_SLICE)/synth/synth.v BLOCK_LEFS="$(MEMORY_LEFS)")
	grep -H -E '^path|^u_' $(REVB)/logs/synth_paths_a.log $(REVB)/logs/synth_paths_b.log

# four-state reset runs on the patched copy
.PHONY: revb-fourstate
revb-fourstate: $(REVB)/rtl.done
	mkdir -p $(REVB)/fourstate
	@failed=0; \
	for run in $(FOURSTATE_RUNS); do \
	  timeout 600 $(POPPY) sim -f $(REVB)/veldt_lsu.f -f tb/veldt_lsu.f --top veldt_lsu_tb --seed 1 \
	    -DREVISION_B +test=$$run +period_ns=0.909 > $(REVB)/fourstate/$$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && tail -1 $(REVB)/fourstate/$$run.log | grep -qx 'BENCH PASS'; then \
	    echo "PASS four-state $$run"; \
	  else \
	    echo "FAIL four-state $$run (exit $$status), see $(REVB)/fourstate/$$run.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
