POPPY ?= poppy

# Four-state runs of the reset tests: the bench fails on any control output
# of a port (ready, response valid, L2 valid, register acknowledge) that is
# unknown once a reset has acted.
FOURSTATE_RUNS := core_reset register_reset

.PHONY: fourstate
fourstate:
	mkdir -p build/fourstate
	@failed=0; \
	for run in $(FOURSTATE_RUNS); do \
	  timeout 600 $(POPPY) sim -f rtl/veldt_lsu.f -f tb/veldt_lsu.f --top veldt_lsu_tb --seed 1 \
	    +test=$$run +period_ns=0.909 > build/fourstate/$$run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && tail -1 build/fourstate/$$run.log | grep -qx 'BENCH PASS'; then \
	    echo "PASS four-state $$run"; \
	  else \
	    echo "FAIL four-state $$run (exit $$status), see build/fourstate/$$run.log"; failed=1; \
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
