# revision B, the frozen RTL and the codec unit bench with eco/revision_b.patch applied to a copy
REVB := build/revb
REVB_PATCH := eco/revision_b.patch
REVB_INPUTS := $(sort $(shell find rtl -type f)) tests/unit/codec_tb.sv

# The patch must apply without fuzz, so that a hunk never lands on changed
# context in a later RTL.
$(REVB)/rtl.done: $(REVB_PATCH) $(REVB_INPUTS)
	rm -rf $(REVB)/rtl $(REVB)/tests
	mkdir -p $(REVB)/tests/unit
	cp -r rtl $(REVB)/rtl
	cp tests/unit/codec_tb.sv $(REVB)/tests/unit/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(REVB) -i $(abspath $(REVB_PATCH))
	sed 's:^rtl/:$(REVB)/rtl/:' rtl/lsu_slice.f > $(REVB)/lsu_slice.f
	sed 's:^rtl/:$(REVB)/rtl/:' rtl/veldt_lsu.f > $(REVB)/veldt_lsu.f
	touch $@

.PHONY: revb-rtl revb-lint revb-codec revb-designs
revb-rtl: $(REVB)/rtl.done

# the same lint as revision A's, on the patched copy
revb-lint: $(REVB)/rtl.done
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -f $(REVB)/veldt_lsu.f tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv tb/models/icg_model.sv --top-module veldt_lsu

# codec unit bench on the patched packer and unpacker, at 4 pixels a cycle
REVB_CODEC_SEEDS ?= 1 2 3 4 5 6 7 8
revb-codec: $(REVB)/rtl.done
	rm -rf $(REVB)/codec && mkdir -p $(REVB)/codec
	$(VERILATOR) --binary --timing -j 4 --unroll-count 4 --top-module codec_tb --Mdir $(REVB)/codec/obj -o codec_tb \
	  $(REVB)/rtl/common/lsu_pkg.sv $(REVB)/rtl/common/clock_gate.sv tb/models/icg_model.sv \
	  $(addprefix $(REVB)/rtl/slice/,delta_encoder.sv block_packer.sv delta_decoder.sv block_unpacker.sv) \
	  $(REVB)/tests/unit/codec_tb.sv > $(REVB)/codec/build.log 2>&1 || { tail -20 $(REVB)/codec/build.log; exit 1; }
	@for seed in $(REVB_CODEC_SEEDS); do \
	  $(REVB)/codec/obj/codec_tb +seed=$$seed > $(REVB)/codec/seed$$seed.log 2>&1; \
	  grep -q '^codec_tb: 1 passed, 0 failed' $(REVB)/codec/seed$$seed.log \
	    || { grep -m5 'codec_tb' $(REVB)/codec/seed$$seed.log; echo "codec seed $$seed failed"; exit 1; }; \
	  echo "seed $$seed: $$(grep -h 'minimum base$$\|passed' $(REVB)/codec/seed$$seed.log | tr '\n' ' ')"; \
	done

# design descriptions for the sign-off command, pointing at the patched copy
revb-designs: $(REVB)/rtl.done
	python3 scripts/design_json_revb.py
