# ==============================================================================
# formal.mk
# Proofs of surviving mutants by SymbiYosys
# ==============================================================================

FORMAL_DIR   := tests/formal
FORMAL_BUILD := build/formal

# $(call sby_expect,PROOF,JOB,PART,VERDICT,EXIT,TEXTS): runs JOB.sby of the
# proof folder PROOF, or its part PART, in its own build folder. It passes
# only on the verdict and exit code given, with every quoted text of TEXTS in
# the log. A time-out, an error or a missing status is a failure.
sby_expect = ( \
    mkdir -p $(FORMAL_BUILD)/$(1); \
    folder=$(FORMAL_BUILD)/$(1)/$(2)$(if $(3),_$(3)); \
    start=$$(date +%s); code=0; \
    sby -f -d $$folder $(FORMAL_DIR)/$(1)/$(2).sby $(3) > $$folder.log 2>&1 || code=$$?; \
    verdict=$$(cut -d' ' -f1 $$folder/status 2>/dev/null || echo NONE); \
    grep "summary: .*\(returned\|assertion\|cover statement\|successful\)" $$folder.log | sed 's/^.*summary: */    /'; \
    echo "$(2)$(if $(3), $(3)): $$verdict, exit $$code, $$(( $$(date +%s) - start )) s"; \
    test "$$verdict" = $(4) -a $$code -eq $(5) || { echo "$(2)$(if $(3), $(3)): expected $(4) with exit $(5)"; exit 1; }; \
    for text in $(6); do \
        grep -qF "$$text" $$folder.log || { echo "$(2)$(if $(3), $(3)): no \"$$text\" in $$folder.log"; exit 1; }; \
    done )

# $(call mutate_stops,PROOF,SOURCE,EDIT,ARGUMENTS): applies the sed EDIT to
# SOURCE and requires mutate.tcl of PROOF to stop on the changed copy, because
# a text that it replaces no longer stands there.
mutate_stops = ( \
    mkdir -p $(FORMAL_BUILD)/$(1); \
    changed=$(FORMAL_BUILD)/$(1)/changed_$(notdir $(2)); \
    sed '$(3)' $(2) > $$changed; \
    ! cmp -s $(2) $$changed || { echo "mutate.tcl: the edit left $(2) unchanged"; exit 1; }; \
    status=0; yosys -q -p "tcl $(FORMAL_DIR)/$(1)/mutate.tcl $$changed $$changed.mutant $(4)" \
        > $(FORMAL_BUILD)/$(1)/mutate_changed.log 2>&1 || status=$$?; \
    grep -o "mutate.tcl: .*" $(FORMAL_BUILD)/$(1)/mutate_changed.log || true; \
    test $$status -ne 0 && grep -q "stands 0 times" $(FORMAL_BUILD)/$(1)/mutate_changed.log \
        || { echo "mutate.tcl: did not stop on a source without the mutant's text"; exit 1; } )

# ------------------------------------------------------------------------------
# Centre-valid flag of the guide window stuck at 1
# ------------------------------------------------------------------------------
proof-centre-valid:
	@failed=0; \
	$(call sby_expect,centre_valid,row_engine,,PASS,0,"successful proof by k-induction") || failed=1; \
	$(call sby_expect,centre_valid,guide_compare,prove,PASS,0,"successful proof by k-induction") || failed=1; \
	$(call sby_expect,centre_valid,guide_compare,cover,PASS,0) || failed=1; \
	test $$failed -eq 0 && echo "proof-centre-valid: proved"

# The flag stuck at 0 must fail the comparison in its base case. Without the
# row engine's invariants the base case holds and the induction fails. The
# mutant's substitution must stop on a source that no longer holds its text.
proof-centre-valid-bad:
	@failed=0; \
	$(call sby_expect,centre_valid,guide_compare,stuck_at_zero,FAIL,2,"returned FAIL for basecase" \
	    "failed assertion guide_compare.guides_equal") || failed=1; \
	$(call sby_expect,centre_valid,guide_compare,no_invariants,UNKNOWN,4,"returned pass for basecase" \
	    "returned FAIL for induction" "failed assertion guide_compare.guides_equal") || failed=1; \
	$(call mutate_stops,centre_valid,rtl/guide_window.v,s/shift_in & newest_real/newest_real \& shift_in/,1) \
	    || failed=1; \
	test $$failed -eq 0 && echo "proof-centre-valid-bad: every control failed as it must"

# ------------------------------------------------------------------------------
# Cross flags of the guide window without reset
# ------------------------------------------------------------------------------
# The row engine's invariants are proved again, since the comparison assumes
# them.
proof-cross-valid:
	@failed=0; \
	$(call sby_expect,centre_valid,row_engine,,PASS,0,"successful proof by k-induction") || failed=1; \
	$(call sby_expect,cross_valid,cross_compare,prove,PASS,0,"successful proof by k-induction") || failed=1; \
	$(call sby_expect,cross_valid,cross_compare,any_reset,PASS,0,"successful proof by k-induction") || failed=1; \
	$(call sby_expect,cross_valid,cross_compare,cover,PASS,0,"reached cover statement cross_compare.last_differs" \
	    "reached cover statement cross_compare.real_group_enters") || failed=1; \
	test $$failed -eq 0 && echo "proof-cross-valid: proved"

# A reset of one sample must let the mutant's flags differ outside reset, and
# cross_valid stuck at 0 must fail the guide comparison, both in the base
# case. The mutant's substitution must stop on a source without its text.
proof-cross-valid-bad:
	@failed=0; \
	$(call sby_expect,cross_valid,cross_compare,short_reset,FAIL,2,"failed assertion cross_compare.flags_equal") \
	    || failed=1; \
	$(call sby_expect,cross_valid,cross_compare,cross_stuck,FAIL,2,"failed assertion cross_compare.guides_equal") \
	    || failed=1; \
	$(call mutate_stops,cross_valid,rtl/guide_window.v,s/cross_last  <= /cross_last <= /,no_cross_reset) \
	    || failed=1; \
	test $$failed -eq 0 && echo "proof-cross-valid-bad: every control failed as it must"

# ------------------------------------------------------------------------------
# Active WHITE copy without reset
# ------------------------------------------------------------------------------
proof-white-reset:
	@failed=0; \
	$(call sby_expect,white_reset,white_compare,prove,PASS,0,"successful proof by k-induction") || failed=1; \
	$(call sby_expect,white_reset,white_compare,cover,PASS,0,"reached cover statement white_compare.white_kept" \
	    "reached cover statement white_compare.pixel_at_clip") || failed=1; \
	test $$failed -eq 0 && echo "proof-white-reset: proved"

# The shadow copy without reset must reach the clip with a different WHITE in
# the base case. Without the invariants the base case holds and the induction
# fails. The mutant's substitution must stop on a source without its text.
proof-white-reset-bad:
	@failed=0; \
	$(call sby_expect,white_reset,white_compare,no_shadow_reset,FAIL,2,"failed assertion white_compare.white_at_clip") \
	    || failed=1; \
	$(call sby_expect,white_reset,white_compare,no_invariants,UNKNOWN,4,"returned pass for basecase" \
	    "returned FAIL for induction" "failed assertion white_compare.white_at_clip") || failed=1; \
	$(call mutate_stops,white_reset,rtl/config_registers.v,s/active_white      <= DEFAULT/active_white <= DEFAULT/,no_active_reset) \
	    || failed=1; \
	test $$failed -eq 0 && echo "proof-white-reset-bad: every control failed as it must"

.PHONY: proof-centre-valid proof-centre-valid-bad proof-cross-valid proof-cross-valid-bad
.PHONY: proof-white-reset proof-white-reset-bad
