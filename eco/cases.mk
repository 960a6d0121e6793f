# ==============================================================================
# cases.mk
# Patched reference model and the white-level case
# ==============================================================================

ECO_MODEL_PATCH := eco/model.patch
ECO_MODEL_STAMP := $(ECO_DIR)/model.sha256
ECO_CASES_DIR   := $(ECO_DIR)/cases
ECO_BAD_DIR     := $(ECO_DIR)/cases-bad

ECO_LOCKED_RUNS := workload borders blanking packets reset gaps random reset_rows reset_flush \
    reset_release reset_start
ECO_NEW_RUNS    := white_level
ECO_RUNS        := $(ECO_LOCKED_RUNS) $(ECO_NEW_RUNS)

# ------------------------------------------------------------------------------
# Patched model
# ------------------------------------------------------------------------------
# The patch is written against model/ from the project's root, so the copy,
# which holds the files of model/ at its top, takes it with one more level.
eco-model:
	@$(call stamped,$(ECO_MODEL_STAMP),$(sort $(wildcard model/*.py)) $(ECO_MODEL_PATCH), \
	    $(ECO_MODEL_DIR)/gen_cases.py $(ECO_MODEL_DIR)/launceston_model.py, \
	    rm -rf $(ECO_MODEL_DIR); mkdir -p $(ECO_MODEL_DIR); cp model/*.py $(ECO_MODEL_DIR)/; \
	    patch -p2 -s -d $(ECO_MODEL_DIR) --no-backup-if-mismatch < $(ECO_MODEL_PATCH); \
	    echo "eco-model: $(ECO_MODEL_PATCH) applied to a copy of model/ in $(ECO_MODEL_DIR)")

eco-model-test: eco-model
	MODEL_CASES=$(CURDIR)/tests/cases python3 $(ECO_MODEL_DIR)/test_model.py

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------
# Only the new run is written into tests/cases. The locked pairs are never
# written there, and the check below holds them to the patched model.
eco-cases: eco-model
	python3 $(ECO_MODEL_DIR)/gen_cases.py --out tests/cases $(ECO_NEW_RUNS)

# $(call eco_compare,FOLDER): one line for each pair of FOLDER against tests/cases,
# and exit 1 unless every pair is there and equal byte for byte
eco_compare = equal=0; total=0; \
    for run in $(ECO_RUNS); do \
        total=$$((total + 1)); problems=""; \
        for kind in stim expect; do \
            file=$$run.$$kind.hex; \
            if [ ! -f $(1)/$$file ]; then problems="$$problems $$file not written,"; \
            elif [ ! -f tests/cases/$$file ]; then problems="$$problems $$file not committed,"; \
            elif ! cmp -s $(1)/$$file tests/cases/$$file; then problems="$$problems $$file differs,"; fi; \
        done; \
        if [ -z "$$problems" ]; then \
            equal=$$((equal + 1)); echo "pass $$run: stimulus and expected output equal the committed pair"; \
        else \
            echo "FAIL $$run:$${problems%,}"; \
        fi; \
    done; \
    echo "$$equal of $$total pairs equal"; \
    test $$equal -eq $$total

# A generator that stops still leaves the pairs that it wrote to be compared.
eco-cases-check: eco-model
	@rm -rf $(ECO_CASES_DIR)
	@status=0; python3 $(ECO_MODEL_DIR)/gen_cases.py --out $(ECO_CASES_DIR) $(ECO_RUNS) || status=1; \
	$(call eco_compare,$(ECO_CASES_DIR)) || status=1; \
	test $$status -eq 0 && echo "eco-cases-check: the patched model writes all $(words $(ECO_RUNS)) pairs as committed"

# Faults of the bad copies
ECO_BAD_DEFAULT    := s/^WHITE_DEFAULT = PIXEL_MAX/WHITE_DEFAULT = 1022/
ECO_UNCLIPPED_LINE := out = np.minimum(out, PIXEL_MAX)
ECO_BAD_UNCLIPPED  := s/out = np.minimum(out, self.white)/$(ECO_UNCLIPPED_LINE)/

# $(call eco_bad_model,NAME,SED,CHANGED): a copy of the patched model with one line changed
eco_bad_model = rm -rf $(ECO_BAD_DIR)/$(1); cp -r $(ECO_MODEL_DIR) $(ECO_BAD_DIR)/$(1); \
    rm -rf $(ECO_BAD_DIR)/$(1)/__pycache__; \
    sed -i '$(2)' $(ECO_BAD_DIR)/$(1)/launceston_model.py; \
    grep -q '$(3)' $(ECO_BAD_DIR)/$(1)/launceston_model.py || { echo "eco-cases-bad: $(1) not changed"; exit 1; }

# With WHITE's default at 1022 the locked runs whose outputs reach 1023 must
# differ, and the new run's own event checks stop its generator. With the clip
# left out, the generator must stop on a white_level case that sees no change.
eco-cases-bad: eco-model
	@mkdir -p $(ECO_BAD_DIR)
	@$(call eco_bad_model,default,$(ECO_BAD_DEFAULT),^WHITE_DEFAULT = 1022)
	@rm -rf $(ECO_BAD_DIR)/cases
	@status=0; { python3 $(ECO_BAD_DIR)/default/gen_cases.py --out $(ECO_BAD_DIR)/cases $(ECO_RUNS) 2>&1 || true; \
	    $(call eco_compare,$(ECO_BAD_DIR)/cases); } > $(ECO_BAD_DIR)/compare.log || status=$$?; \
	grep -E "^(pass|FAIL|[0-9]+ of)|Error" $(ECO_BAD_DIR)/compare.log; \
	test $$status -eq 1 || { echo "eco-cases-bad: exit $$status, expected 1"; exit 1; }; \
	for run in workload $(ECO_NEW_RUNS); do \
	    grep -q "^FAIL $$run:" $(ECO_BAD_DIR)/compare.log || { echo "eco-cases-bad: $$run passed"; exit 1; }; \
	done; \
	echo "eco-cases-bad: the compare failed as it must with WHITE_DEFAULT = 1022"
	@$(call eco_bad_model,unclipped,$(ECO_BAD_UNCLIPPED),$(ECO_UNCLIPPED_LINE))
	@status=0; python3 $(ECO_BAD_DIR)/unclipped/gen_cases.py --out $(ECO_BAD_DIR)/unclipped-cases $(ECO_NEW_RUNS) \
	    > $(ECO_BAD_DIR)/unclipped.log 2>&1 || status=$$?; \
	grep "Error" $(ECO_BAD_DIR)/unclipped.log; \
	test $$status -eq 1 && grep -q "are the same with WHITE" $(ECO_BAD_DIR)/unclipped.log \
	    || { echo "eco-cases-bad: the generator did not stop without the clip"; exit 1; }; \
	echo "eco-cases-bad: the generator's checks failed as they must without the clip"

.PHONY: eco-model eco-model-test eco-cases eco-cases-check eco-cases-bad
