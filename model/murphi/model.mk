MODEL_BUILD := build/murphi
MODEL_NAMES := lsu_messages slice_pipeline
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CC := cc

MODEL_EARLY_NAMES := $(addsuffix _early_id,$(MODEL_NAMES))
MODEL_OPEN_NAMES := slice_pipeline_open slice_pipeline_open_early_id
MODEL_FAST_NAMES := slice_pipeline_fast_clear slice_pipeline_fast_clear_cleared
MODEL_BAD_NAMES := slice_pipeline_fast_clear_registered slice_pipeline_fast_clear_unchecked

MODEL_CHECKS := $(addprefix model-,$(MODEL_NAMES) $(MODEL_EARLY_NAMES) $(MODEL_OPEN_NAMES) $(MODEL_FAST_NAMES))
MODEL_BAD_CHECKS := $(addprefix model-,$(MODEL_BAD_NAMES))
MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
MODEL_EARLY_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_EARLY_NAMES))
MODEL_OPEN_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_OPEN_NAMES))
MODEL_FAST_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_FAST_NAMES) $(MODEL_BAD_NAMES))
MODEL_GENERATED := $(MODEL_EARLY_VERIFIERS) $(MODEL_OPEN_VERIFIERS) $(MODEL_FAST_VERIFIERS)
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering \
  --symmetry-reduction heuristic --pack-state off --colour off

.PHONY: model $(MODEL_CHECKS) $(MODEL_BAD_CHECKS)
.SECONDARY: $(addsuffix .c,$(MODEL_VERIFIERS) $(MODEL_GENERATED)) $(addsuffix .m,$(MODEL_GENERATED))

model: $(MODEL_CHECKS) $(MODEL_BAD_CHECKS)

# rumur puts the thread count and the checks into the generated verifier
$(addsuffix .c,$(MODEL_VERIFIERS)): $(MODEL_BUILD)/%.c: model/murphi/%.m model/murphi/model.mk
	@command -v rumur > /dev/null || { echo "rumur not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --output $@ $<

# the same models with the write identifier taken at the encoder's start
$(addsuffix .m,$(MODEL_EARLY_VERIFIERS)): $(MODEL_BUILD)/%_early_id.m: model/murphi/%.m model/murphi/model.mk
	@grep -q '^  ID_AT_FIRST_BEAT : true;$$' $< || { echo "$<: ID_AT_FIRST_BEAT is not true"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  ID_AT_FIRST_BEAT : true;$$/  ID_AT_FIRST_BEAT : false;/' $< > $@

# the pipeline model started with tile 1 open, in both orders of rule 1
$(MODEL_BUILD)/slice_pipeline_open.m: model/murphi/slice_pipeline.m model/murphi/model.mk
$(MODEL_BUILD)/slice_pipeline_open_early_id.m: $(MODEL_BUILD)/slice_pipeline_early_id.m

$(addsuffix .m,$(MODEL_OPEN_VERIFIERS)):
	@grep -q '^  TILE_1_OPEN : false;$$' $< || { echo "$<: TILE_1_OPEN is not false"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  TILE_1_OPEN : false;$$/  TILE_1_OPEN : true;/' $< > $@

# revision B's fast-clear drain, from the empty slice and from a cleared tile
$(MODEL_BUILD)/slice_pipeline_fast_clear.m: model/murphi/slice_pipeline.m model/murphi/model.mk
	@grep -q '^  FAST_CLEAR_DRAIN : false;$$' $< || { echo "$<: FAST_CLEAR_DRAIN is not false"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  FAST_CLEAR_DRAIN : false;$$/  FAST_CLEAR_DRAIN : true;/' $< > $@

$(MODEL_BUILD)/slice_pipeline_fast_clear_cleared.m: $(MODEL_BUILD)/slice_pipeline_fast_clear.m
	@grep -q '^  TILE_1_CLEARED : false;$$' $< || { echo "$<: TILE_1_CLEARED is not false"; exit 1; }
	sed 's/^  TILE_1_CLEARED : false;$$/  TILE_1_CLEARED : true;/' $< > $@

# the cleared tile with the fast-clear drain chosen by a weaker test, which
# must lose a stored byte
$(MODEL_BUILD)/slice_pipeline_fast_clear_registered.m: $(MODEL_BUILD)/slice_pipeline_fast_clear_cleared.m
	@grep -q '^  FAST_CLEAR_AT_OPENING : true;$$' $< || { echo "$<: FAST_CLEAR_AT_OPENING is not true"; exit 1; }
	sed 's/^  FAST_CLEAR_AT_OPENING : true;$$/  FAST_CLEAR_AT_OPENING : false;/' $< > $@

$(MODEL_BUILD)/slice_pipeline_fast_clear_unchecked.m: $(MODEL_BUILD)/slice_pipeline_fast_clear_cleared.m
	@grep -q '^  FAST_CLEAR_HOLDER_TEST : true;$$' $< || { echo "$<: FAST_CLEAR_HOLDER_TEST is not true"; exit 1; }
	sed 's/^  FAST_CLEAR_HOLDER_TEST : true;$$/  FAST_CLEAR_HOLDER_TEST : false;/' $< > $@

$(addsuffix .c,$(MODEL_GENERATED)): $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found, install the Debian package rumur"; exit 1; }
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_VERIFIERS) $(MODEL_GENERATED): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a verifier that finds an error, crashes or runs out of time fails the target
$(MODEL_CHECKS): model-%: $(MODEL_BUILD)/%
	@echo "checking $*"
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | tail -n 1 | sed -e 's/^[[:space:]]*//' -e 's/ in [0-9]*s\.$$//'); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, not finished in $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -m 1 -A 2 'error trace for' $(MODEL_BUILD)/$*.log; \
	  echo "$*: FAIL (exit $$status) after $${summary:-no summary}, see $(MODEL_BUILD)/$*.log"; exit 1; \
	else \
	  echo "$*: PASS, $$summary in $$seconds s"; \
	fi

# a bad input passes only when a data check fails, and fails on no error, a
# time-out, a crash or any other check
MODEL_LOSS := load returns other data than the latest store|l2 image after a flush does not decode to the stores

$(MODEL_BAD_CHECKS): model-%: $(MODEL_BUILD)/%
	@echo "checking $*, which must lose data"
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | tail -n 1 | sed -e 's/^[[:space:]]*//' -e 's/ in [0-9]*s\.$$//'); \
	failed=$$(grep -m 1 -E 'Assertion failed: .*($(MODEL_LOSS))' $(MODEL_BUILD)/$*.log | sed -e 's/^.*: //'); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, not finished in $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif [ $$status -eq 0 ] || grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: FAIL, no error found after $${summary:-no summary}"; exit 1; \
	elif [ $$status -ne 1 ] || [ -z "$$failed" ]; then \
	  grep -m 1 -A 2 'error trace for' $(MODEL_BUILD)/$*.log; \
	  echo "$*: FAIL (exit $$status) without a data loss, see $(MODEL_BUILD)/$*.log"; exit 1; \
	else \
	  echo "$*: PASS, data lost ($$failed) after $$summary in $$seconds s"; \
	fi
