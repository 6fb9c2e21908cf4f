# revision B, the frozen RTL and the codec unit bench with eco/revision_b.patch
# and then eco/fast_clear.patch applied to a copy
REVB := build/revb
REVB_PATCHES := eco/revision_b.patch eco/fast_clear.patch
REVB_INPUTS := $(sort $(shell find rtl -type f)) tests/unit/codec_tb.sv

# The patches must apply in order and without fuzz, so that a hunk never lands
# on changed context in a later RTL.
$(REVB)/rtl.done: $(REVB_PATCHES) $(REVB_INPUTS)
	rm -rf $(REVB)/rtl $(REVB)/tests
	mkdir -p $(REVB)/tests/unit
	cp -r rtl $(REVB)/rtl
	cp tests/unit/codec_tb.sv $(REVB)/tests/unit/
	for patch_file in $(REVB_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(REVB) -i $(abspath .)/$$patch_file || exit 1; \
	done
	sed 's:^rtl/:$(REVB)/rtl/:' rtl/lsu_slice.f > $(REVB)/lsu_slice.f
	sed 's:^rtl/:$(REVB)/rtl/:' rtl/veldt_lsu.f > $(REVB)/veldt_lsu.f
	touch $@

.PHONY: revb-rtl revb-lint revb-codec revb-codec-bad revb-bench revb-designs
revb-rtl: $(REVB)/rtl.done

# the same lint as revision A's, on the patched copy
revb-lint: $(REVB)/rtl.done
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -f $(REVB)/veldt_lsu.f tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv tb/models/icg_model.sv --top-module veldt_lsu

# codec unit bench on the patched packer and unpacker, at 4 pixels a cycle
REVB_CODEC_SEEDS ?= 1 2 3 4 5 6 7 8
revb_codec_build = rm -rf $(1)/codec && mkdir -p $(1)/codec && \
  $(VERILATOR) --binary --timing -j 4 --unroll-count 4 --top-module codec_tb --Mdir $(1)/codec/obj -o codec_tb \
  $(1)/rtl/common/lsu_pkg.sv $(1)/rtl/common/clock_gate.sv tb/models/icg_model.sv \
  $(addprefix $(1)/rtl/slice/,delta_encoder.sv block_packer.sv delta_decoder.sv block_unpacker.sv) \
  $(1)/tests/unit/codec_tb.sv > $(1)/codec/build.log 2>&1 || { tail -20 $(1)/codec/build.log; exit 1; }

revb-codec: $(REVB)/rtl.done
	$(call revb_codec_build,$(REVB))
	@for seed in $(REVB_CODEC_SEEDS); do \
	  $(REVB)/codec/obj/codec_tb +seed=$$seed > $(REVB)/codec/seed$$seed.log 2>&1; \
	  grep -q '^codec_tb: 1 passed, 0 failed' $(REVB)/codec/seed$$seed.log \
	    || { grep -m5 'codec_tb' $(REVB)/codec/seed$$seed.log; echo "codec seed $$seed failed"; exit 1; }; \
	  echo "seed $$seed: $$(grep -h 'minimum base$$\|passed' $(REVB)/codec/seed$$seed.log | tr '\n' ' ')"; \
	done

# The codec bench must fail on a copy whose tie takes the minimum base.
REVB_BAD := build/revb_bad
revb-codec-bad: $(REVB)/rtl.done
	rm -rf $(REVB_BAD) && mkdir -p $(REVB_BAD)
	cp -r $(REVB)/rtl $(REVB)/tests $(REVB_BAD)/
	patch -s -p1 -d $(REVB_BAD) < tests/cases/revb_codec_bad.patch
	$(call revb_codec_build,$(REVB_BAD))
	@if $(REVB_BAD)/codec/obj/codec_tb +seed=1 > $(REVB_BAD)/codec/seed1.log 2>&1 \
	  && grep -q '^codec_tb: 1 passed, 0 failed' $(REVB_BAD)/codec/seed1.log; then \
	  echo "the codec bench passed a tie that takes the minimum base"; exit 1; fi
	@echo "the codec bench fails on a tie that takes the minimum base, as it must:"
	@grep -m2 '^codec_tb: cycle' $(REVB_BAD)/codec/seed1.log

# the bench of both revision B configurations
revb-bench: $(REVB)/rtl.done
	python3 scripts/design_json_revb.py
	$(SIGNOFF) run signoff/veldt_lsu_revb.toml --only lock,design,bench --out build/signoff/revb_bench_top
	$(SIGNOFF) run signoff/lsu_slice_revb.toml --only lock,design,bench --out build/signoff/revb_bench_slice

# design descriptions for the sign-off command, pointing at the patched copy
revb-designs: $(REVB)/rtl.done
	python3 scripts/design_json_revb.py
