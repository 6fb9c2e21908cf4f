# Patched copies of the frozen RTL and the codec unit bench. Revision A1 is
# revision A with eco/revision_a1.patch and the top's eco/port_resets.patch.
# Revision B is revision A with eco/revision_b.patch, eco/fast_clear.patch
# and eco/revb_assertions.patch, then the same top patch.
REVB := build/revb
REVB_PATCHES := eco/revision_b.patch eco/fast_clear.patch eco/revb_assertions.patch eco/port_resets.patch
A1 := build/a1
A1_PATCHES := eco/revision_a1.patch eco/port_resets.patch
COPY_INPUTS := $(sort $(shell find rtl -type f)) tests/unit/codec_tb.sv

# The patches must apply in order and without fuzz, so that a hunk never lands
# on changed context in a later RTL.
# $(1) copy folder, $(2) patches in order
define patched_copy
$(1)/rtl.done: $(2) $(COPY_INPUTS)
	rm -rf $(1)/rtl $(1)/tests
	mkdir -p $(1)/tests/unit
	cp -r rtl $(1)/rtl
	cp tests/unit/codec_tb.sv $(1)/tests/unit/
	for patch_file in $(2); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1) -i $$(abspath .)/$$$$patch_file || exit 1; \
	done
	sed 's:^rtl/:$(1)/rtl/:' rtl/lsu_slice.f > $(1)/lsu_slice.f
	sed 's:^rtl/:$(1)/rtl/:' rtl/veldt_lsu.f > $(1)/veldt_lsu.f
	touch $$@
endef

$(eval $(call patched_copy,$(REVB),$(REVB_PATCHES)))
$(eval $(call patched_copy,$(A1),$(A1_PATCHES)))

.PHONY: a1-rtl a1-lint a1-fourstate
a1-rtl: $(A1)/rtl.done

# revision A's lint and four-state reset runs on revision A1's copy
a1-lint: $(A1)/rtl.done
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -f $(A1)/veldt_lsu.f tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv tb/models/icg_model.sv --top-module veldt_lsu
a1-fourstate: $(A1)/rtl.done
	$(MAKE) fourstate FOURSTATE_LIST=$(A1)/veldt_lsu.f FOURSTATE_OUT=$(A1)/fourstate

.PHONY: revb-rtl revb-lint revb-codec revb-codec-bad revb-bench revb-bench-top revb-bench-slice revb-designs a1-bench copy-designs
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

# the bench of both revision B configurations, each also a target of its
# own, so that CI can run them in two groups
revb-bench: revb-bench-top revb-bench-slice
revb-bench-top: $(REVB)/rtl.done $(A1)/rtl.done
	python3 scripts/design_json_copies.py
	$(SIGNOFF) run signoff/veldt_lsu_revb.toml --only lock,design,bench --out build/signoff/revb_bench_top
revb-bench-slice: $(REVB)/rtl.done $(A1)/rtl.done
	python3 scripts/design_json_copies.py
	$(SIGNOFF) run signoff/lsu_slice_revb.toml --only lock,design,bench --out build/signoff/revb_bench_slice

# the bench of both revision A1 configurations
a1-bench: $(REVB)/rtl.done $(A1)/rtl.done
	python3 scripts/design_json_copies.py
	$(SIGNOFF) run signoff/veldt_lsu_a1.toml --only lock,design,bench --out build/signoff/a1_bench_top
	$(SIGNOFF) run signoff/lsu_slice_a1.toml --only lock,design,bench --out build/signoff/a1_bench_slice

# design descriptions for the sign-off command, pointing at the patched copies
copy-designs revb-designs: $(REVB)/rtl.done $(A1)/rtl.done
	python3 scripts/design_json_copies.py
