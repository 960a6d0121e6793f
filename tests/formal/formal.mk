# ==============================================================================
# formal.mk
# Proofs of the centre-valid mutant by SymbiYosys
# ==============================================================================

CENTRE_VALID_DIR   := tests/formal/centre_valid
CENTRE_VALID_BUILD := build/formal/centre_valid

# $(call sby_expect,JOB,PART,VERDICT,EXIT,TEXTS): runs JOB.sby, or its part
# PART, in its own folder. It passes only on the verdict and exit code given,
# with every quoted text of TEXTS in the log. A time-out, an error or a
# missing status is a failure.
sby_expect = ( \
    folder=$(CENTRE_VALID_BUILD)/$(1)$(if $(2),_$(2)); \
    start=$$(date +%s); code=0; \
    sby -f -d $$folder $(CENTRE_VALID_DIR)/$(1).sby $(2) > $$folder.log 2>&1 || code=$$?; \
    verdict=$$(cut -d' ' -f1 $$folder/status 2>/dev/null || echo NONE); \
    grep "summary: .*\(returned\|assertion\|cover statement\|successful\)" $$folder.log | sed 's/^.*summary: */    /'; \
    echo "$(1)$(if $(2), $(2)): $$verdict, exit $$code, $$(( $$(date +%s) - start )) s"; \
    test "$$verdict" = $(3) -a $$code -eq $(4) || { echo "$(1)$(if $(2), $(2)): expected $(3) with exit $(4)"; exit 1; }; \
    for text in $(5); do \
        grep -qF "$$text" $$folder.log || { echo "$(1)$(if $(2), $(2)): no \"$$text\" in $$folder.log"; exit 1; }; \
    done )

# ------------------------------------------------------------------------------
# Centre-valid flag of the guide window stuck at 1
# ------------------------------------------------------------------------------
proof-centre-valid:
	@mkdir -p $(CENTRE_VALID_BUILD)
	@failed=0; \
	$(call sby_expect,row_engine,,PASS,0,"successful proof by k-induction") || failed=1; \
	$(call sby_expect,guide_compare,prove,PASS,0,"successful proof by k-induction") || failed=1; \
	$(call sby_expect,guide_compare,cover,PASS,0) || failed=1; \
	test $$failed -eq 0 && echo "proof-centre-valid: proved"

# The flag stuck at 0 must fail the comparison in its base case. Without the
# row engine's invariants the base case holds and the induction fails. The
# mutant's substitution must stop on a source that no longer holds its text.
proof-centre-valid-bad:
	@mkdir -p $(CENTRE_VALID_BUILD)
	@failed=0; \
	$(call sby_expect,guide_compare,stuck_at_zero,FAIL,2,"returned FAIL for basecase" \
	    "failed assertion guide_compare.guides_equal") || failed=1; \
	$(call sby_expect,guide_compare,no_invariants,UNKNOWN,4,"returned pass for basecase" \
	    "returned FAIL for induction" "failed assertion guide_compare.guides_equal") || failed=1; \
	sed 's/shift_in & newest_real/newest_real \& shift_in/' rtl/guide_window.v > $(CENTRE_VALID_BUILD)/guide_window_changed.v; \
	status=0; yosys -q -p "tcl $(CENTRE_VALID_DIR)/mutate.tcl $(CENTRE_VALID_BUILD)/guide_window_changed.v \
	    $(CENTRE_VALID_BUILD)/guide_window_changed_mutant.v 1" > $(CENTRE_VALID_BUILD)/mutate_changed.log 2>&1 || status=$$?; \
	grep -o "mutate.tcl: .*" $(CENTRE_VALID_BUILD)/mutate_changed.log || true; \
	test $$status -ne 0 && grep -q "stands 0 times" $(CENTRE_VALID_BUILD)/mutate_changed.log \
	    || { echo "mutate.tcl: did not stop on a source without the flag's text"; failed=1; }; \
	test $$failed -eq 0 && echo "proof-centre-valid-bad: every control failed as it must"

.PHONY: proof-centre-valid proof-centre-valid-bad
