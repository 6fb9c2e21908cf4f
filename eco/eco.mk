# revision B, applied to a copy of the frozen RTL
REVB := build/revb
REVB_PATCH := eco/revision_b.patch

# setup paths of the encoder and packer in revision A's routed slice
REVB_BASE ?= $(SLICE)

.PHONY: revb-encoder-paths
revb-encoder-paths: $(REVB_BASE)/6_final.odb $(REVB_BASE)/6_final.spef eco/encoder_paths.tcl
	mkdir -p $(REVB)/logs
	@$(call run_laypnr,$(REVB),eco/encoder_paths.tcl,encoder_paths,$(slice_env) BASE_DIR=$(REVB_BASE) BLOCK_LEFS="$(MEMORY_LEFS)")
	grep -E 'slack \(|^Startpoint:|^Endpoint:|^u_.* [-0-9.]+$$' $(REVB)/logs/encoder_paths.log
