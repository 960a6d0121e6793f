# ==============================================================================
# top_hold.mk
# Flat hold of the hand-off netlist inside a small top
# ==============================================================================
#
# Included by the top Makefile, which gives views_liberty. The block is timed
# at FF from its netlist and SPEF, alone and under the instance block of
# scripts/top_hold.v, in functional and shift mode, one session each.

TOP_HOLD_NETLIST ?= build/pnr/launceston.final.v
TOP_HOLD_SPEF    ?= build/pnr/launceston.final.spef
TOP_HOLD_DIR     := build/top_hold
TOP_HOLD_CASES   := func_alone func_top 1600_func_alone 1600_func_top shift_alone shift_top
TOP_HOLD_MODES   := func 1600_func shift

top_hold_sta = sta -no_init -no_splash -threads 1 -exit

# A case is MODE_SETTING, with 1600_ in front at the 1.6 GHz grade.
top_hold_mode = $(word 1,$(subst _, ,$(patsubst 1600_%,%,$(1))))
top_hold_sdc  = constraints/launceston_$(if $(filter 1600_%,$(1)),1600_)$(call top_hold_mode,$(1)).sdc

# $(call top_hold_run,CASE,SPEF,LOG): one session of mode and setting CASE,
# with its figures in the folder CASE beside the log
top_hold_run = TOP_HOLD_LIBERTY="$(call views_liberty,FF)" TOP_HOLD_NETLIST=$(TOP_HOLD_NETLIST) \
    TOP_HOLD_SPEF=$(2) TOP_HOLD_SDC=$(call top_hold_sdc,$(1)) \
    TOP_HOLD_MODE=$(call top_hold_mode,$(1)) TOP_HOLD_FIGURES=$(dir $(3))$(1)/figures.txt \
    TOP_HOLD_TOP=$(if $(filter %_top,$(1)),scripts/top_hold.v) \
    $(top_hold_sta) scripts/top_hold.tcl > $(3) 2>&1

# The netlist and SPEF are no prerequisites, so that a missing one fails the
# session rather than start the layout. Every run starts from an empty folder.
$(addprefix $(TOP_HOLD_DIR)/,$(addsuffix /figures.txt,$(TOP_HOLD_CASES))): $(TOP_HOLD_DIR)/%/figures.txt:
	@mkdir -p $(dir $@)
	$(call top_hold_run,$*,$(TOP_HOLD_SPEF),$(TOP_HOLD_DIR)/$*.log) \
	    || { grep -v "^Warning 1212" $(TOP_HOLD_DIR)/$*.log | tail -20; exit 1; }
	grep "^top_hold " $(TOP_HOLD_DIR)/$*.log

top-hold:
	rm -rf $(TOP_HOLD_DIR)
	$(MAKE) --no-print-directory -j 4 $(addprefix $(TOP_HOLD_DIR)/,$(addsuffix /figures.txt,$(TOP_HOLD_CASES)))
	tclsh scripts/top_hold_summary.tcl $(TOP_HOLD_DIR) $(TOP_HOLD_MODES) | tee $(TOP_HOLD_DIR)/summary.txt

# The session must fail on a SPEF that is not there.
top-hold-bad:
	rm -rf $(TOP_HOLD_DIR)/bad
	mkdir -p $(TOP_HOLD_DIR)/bad
	status=0; $(call top_hold_run,func_top,$(TOP_HOLD_DIR)/bad/missing.spef,$(TOP_HOLD_DIR)/bad/session.log) \
	    || status=$$?; grep "^top_hold" $(TOP_HOLD_DIR)/bad/session.log; \
	test $$status -ne 0 && grep -q "missing.spef is missing" $(TOP_HOLD_DIR)/bad/session.log \
	    && echo "top-hold-bad: the session failed as it must"

.PHONY: top-hold top-hold-bad
