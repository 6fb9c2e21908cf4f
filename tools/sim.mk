POPPY ?= poppy

# Four-state runs of the reset tests: the bench fails on any control output
# of a port (ready, response valid, L2 valid, register acknowledge) that is
# unknown once a reset has acted.
FOURSTATE_RUNS := core_reset register_reset

FOURSTATE_LIST ?= rtl/veldt_lsu.f
FOURSTATE_OUT ?= build/fourstate

.PHONY: fourstate
fourstate:
	mkdir -p $(FOURSTATE_OUT)
	@failed=0; \
	for run in $(FOURSTATE_RUNS); do \
	  timeout 600 $(POPPY) sim -f $(FOURSTATE_LIST) -f tb/veldt_lsu.f --top veldt_lsu_tb --seed 1 \
	    +test=$$run +period_ns=0.909 > $(FOURSTATE_OUT)/$$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && tail -1 $(FOURSTATE_OUT)/$$run.log | grep -qx 'BENCH PASS'; then \
	    echo "PASS four-state $$run"; \
	  else \
	    echo "FAIL four-state $$run (exit $$status), see $(FOURSTATE_OUT)/$$run.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The same check on a copy of the RTL whose skid buffers leave their valid
# bit unreset must fail.
.PHONY: fourstate-bad
fourstate-bad:
	rm -rf build/fourstate_bad && mkdir -p build/fourstate_bad
	cp -r rtl tb model build/fourstate_bad/
	patch -s -d build/fourstate_bad -p1 < tests/cases/fourstate_bad.patch
	cd build/fourstate_bad && timeout 600 $(POPPY) sim -f rtl/veldt_lsu.f -f tb/veldt_lsu.f --top veldt_lsu_tb \
	  --seed 1 +test=core_reset +period_ns=0.909 > run.log 2>&1; \
	  if tail -1 run.log | grep -qx 'BENCH PASS'; then echo "four-state check passed a design with unreset valid bits"; exit 1; fi
	@echo "four-state check fails on the unreset valid bits, as it must:"
	@grep -m2 -E 'ERROR|unknown' build/fourstate_bad/run.log

# Scan shift runs of the routed netlists. The chains are traced in the netlist
# for their lengths and polarities, and the bench must find the same by
# shifting a marker and a random burst through every chain.
SCAN_BUILD := build/hscan
SCAN_SLICE_NETLIST ?= build/lsu_slice/6_final.v
SCAN_TOP_NETLIST ?= build/veldt_lsu/6_final.v
SCAN_MEMORY_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv
SCAN_KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SCAN_CELL_MODELS := $(SCAN_BUILD)/cells/asap7sc7p5t_L.v $(SCAN_BUILD)/cells/asap7sc7p5t_SL.v

# The kit models its RVT cells alone, so each threshold voltage that the
# netlists use gets a renamed copy.
$(SCAN_BUILD)/cells/asap7sc7p5t_%.v: $(SCAN_KIT_MODELS)
	@test -n "$(SCAN_KIT_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	mkdir -p $(dir $@)
	cat $(SCAN_KIT_MODELS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# scan_facts: folder, netlists (slice, then top)
# scan_bench: folder, netlists, chain facts, defines
scan_facts = mkdir -p $(1) && tclsh scripts/scan_chains.tcl $(2) $(1)/chains.f > $(1)/chains.log 2>&1
scan_bench = { mkdir -p $(1) && timeout 900 $(POPPY) sim $(SCAN_CELL_MODELS) $(SCAN_MEMORY_MODELS) $(2) \
  tb/scan/scan_shift_tb.sv -f $(3) $(4) --top scan_shift_tb -nospecify --seed 1 --threads 4 --build-threads 4 \
  > $(1)/sim.log 2>&1 && tail -1 $(1)/sim.log | grep -qx 'SCAN SHIFT PASS'; }
scan_shift = { $(call scan_facts,$(1),$(2)) && $(call scan_bench,$(1),$(2),$(1)/chains.f,$(3)); }

.PHONY: scan-shift scan-shift-bad
scan-shift: $(SCAN_CELL_MODELS)
	rm -rf $(SCAN_BUILD)/slice $(SCAN_BUILD)/top
	@failed=0; \
	if $(call scan_shift,$(SCAN_BUILD)/slice,$(SCAN_SLICE_NETLIST),); then result=PASS; else result=FAIL; failed=1; fi; \
	cat $(SCAN_BUILD)/slice/chains.log; grep -h -E '^chain [0-9]' $(SCAN_BUILD)/slice/sim.log 2>/dev/null; \
	echo "$$result scan shift slice $(SCAN_SLICE_NETLIST)"; \
	if $(call scan_shift,$(SCAN_BUILD)/top,$(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST),+define+SCAN_TOP); then result=PASS; else result=FAIL; failed=1; fi; \
	cat $(SCAN_BUILD)/top/chains.log; grep -h -E '^chain [0-9]' $(SCAN_BUILD)/top/sim.log 2>/dev/null; \
	echo "$$result scan shift top $(SCAN_TOP_NETLIST) with $(SCAN_SLICE_NETLIST)"; \
	exit $$failed

# Each fault in a copy of the slice netlist must fail the whole check, and
# must also fail the bench when it expects the chains of the sound netlist.
SCAN_FAULTS := swap cut enable gate
scan-shift-bad: $(SCAN_CELL_MODELS)
	rm -rf $(SCAN_BUILD)/bad && mkdir -p $(SCAN_BUILD)/bad
	$(call scan_facts,$(SCAN_BUILD)/bad/sound,$(SCAN_SLICE_NETLIST)) || { cat $(SCAN_BUILD)/bad/sound/chains.log; exit 1; }
	@for fault in $(SCAN_FAULTS); do \
	  folder=$(SCAN_BUILD)/bad/$$fault; mkdir -p $$folder; \
	  tclsh scripts/scan_bad_netlist.tcl $(SCAN_SLICE_NETLIST) $$folder/lsu_slice.v $$fault || exit 1; \
	  if $(call scan_shift,$$folder,$$folder/lsu_slice.v,); then \
	    echo "scan shift check passed the slice with fault $$fault"; exit 1; fi; \
	  cat $$folder/chains.log $$folder/sim.log 2>/dev/null | grep -m3 'FAIL' \
	    || { echo "scan shift check did not run on fault $$fault"; exit 1; }; \
	  if $(call scan_bench,$$folder/sound,$$folder/lsu_slice.v,$(SCAN_BUILD)/bad/sound/chains.f,); then \
	    echo "scan shift bench passed the slice with fault $$fault"; exit 1; fi; \
	  grep -h -m3 'FAIL' $$folder/sound/sim.log && tail -1 $$folder/sound/sim.log | grep -qx 'SCAN SHIFT FAIL' \
	    || { echo "scan shift bench did not run on fault $$fault"; exit 1; }; \
	  echo "scan shift check fails on fault $$fault, as it must"; \
	done
