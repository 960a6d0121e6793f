# ==============================================================================
# checks.mk
# Own checks of the targets that sign-off does not measure
# ==============================================================================
#
# Included by the top Makefile, which gives FLOW_HOME, OPENROAD and the files
# of the flow's final stage. Each check reads the layout, netlist and
# parasitics that the flow names for its final stage, after the ECO, unless
# CHECKS_DEF, CHECKS_NETLIST or CHECKS_SPEF name others; a missing file fails
# the check.

CHECKS_DIR     := build/checks
CHECKS_PNR_DIR ?= build/pnr
OPENROAD       ?= openroad
KIT_LEF_DIR     = $(FLOW_HOME)/platforms/asap7/lef
CHECKS_LEFS     = $(foreach flavour,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                  $(KIT_LEF_DIR)/fakeram7_256x256.lef

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
CHECKS_DEF     ?= $(CHECKS_PNR_DIR)/launceston.final.def
CHECKS_NETLIST ?= $(CHECKS_PNR_DIR)/launceston.final.v
CHECKS_SPEF    ?= $(CHECKS_PNR_DIR)/launceston.final.spef

openroad_check = $(OPENROAD) -no_init -no_splash -threads 2 -exit

# $(call judged,NAME,COMMAND): runs a check into its log, then lets the
# pending list keep failed items open.
judged = mkdir -p $(CHECKS_DIR); \
    status=0; $(2) > $(CHECKS_DIR)/$(1).log 2>&1 || status=$$?; \
    grep -v '^\[\(INFO\|WARNING\)' $(CHECKS_DIR)/$(1).log; \
    scripts/open_items.sh $(1) $(CHECKS_DIR)/$(1).log $$status

# $(call failed_as_planned,NAME,LOG,STATUS,ITEMS): a bad input must fail with
# exit 1 and report every item named.
failed_as_planned = grep -v '^\[\(INFO\|WARNING\)' $(2) | grep -E '^(FAIL|design|layout|netlist)'; \
    test $(3) -eq 1 || { echo "$(1): exit $(3), expected 1"; exit 1; }; \
    for item in $(4); do \
        grep -q "^FAIL $$item:" $(2) || { echo "$(1): no FAIL $$item"; exit 1; }; \
    done; \
    echo "$(1): the check failed as it must"

# ------------------------------------------------------------------------------
# Layout checks
# ------------------------------------------------------------------------------
check-chains:
	@$(call judged,check_chains,CHECK_DEF=$(CHECKS_DEF) $(openroad_check) scripts/check_chains.tcl)

check-pd:
	@$(call judged,check_pd,CHECK_DEF=$(CHECKS_DEF) CHECK_NETLIST=$(CHECKS_NETLIST) \
	    $(openroad_check) scripts/check_pd.tcl)

check-vt:
	@$(call judged,check_vt,CHECK_DEF=$(CHECKS_DEF) $(openroad_check) scripts/check_vt.tcl)

check-skew:
	@$(call judged,check_skew,CHECK_DEF=$(CHECKS_DEF) CHECK_SPEF=$(CHECKS_SPEF) \
	    $(openroad_check) scripts/check_skew.tcl)

check-slew:
	@$(call judged,check_slew,CHECK_DEF=$(CHECKS_DEF) CHECK_SPEF=$(CHECKS_SPEF) \
	    CHECK_SDC=constraints/launceston_1600_func.sdc $(openroad_check) scripts/check_slew.tcl)

check-skew-1600:
	@$(call judged,check_skew_1600,CHECK_DEF=$(CHECKS_DEF) CHECK_SPEF=$(CHECKS_SPEF) \
	    CHECK_SDC=constraints/launceston_1600_func.sdc $(openroad_check) scripts/check_skew.tcl)

# ------------------------------------------------------------------------------
# Netlist simulations
# ------------------------------------------------------------------------------
check-scan-shift:
	@$(call judged,scan_shift,scripts/scan_shift.sh $(CHECKS_NETLIST) $(CHECKS_DIR)/scan_shift/design)

check-reset-x:
	@$(call judged,reset_netlist,scripts/reset_netlist.sh $(CHECKS_NETLIST) $(CHECKS_DIR)/reset_x/design)

# ------------------------------------------------------------------------------
# Worst path of each class
# ------------------------------------------------------------------------------
# A report for the run records, setup at SS and hold at FF in functional
# mode, at both grades. A class that matches no path fails the step.
CLASS_GRADES := 1500:constraints/launceston_func.sdc 1600:constraints/launceston_1600_func.sdc

class-paths:
	@mkdir -p $(CHECKS_DIR)
	@for grade in $(CLASS_GRADES); do for corner in SS FF; do \
	    name=$${grade%%:*}; log=$(CHECKS_DIR)/class_paths_$${name}_$$corner.log; \
	    echo "grade $$name MHz, $$corner"; \
	    CLASS_DEF=$(CHECKS_DEF) CLASS_SPEF=$(CHECKS_SPEF) CLASS_SDC=$${grade#*:} \
	        CLASS_CORNER=$$corner CLASS_SETTINGS=flow/settings.tcl $(openroad_check) scripts/class_paths.tcl \
	        > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    grep -v '^\[' $$log; \
	done; done

CHECK_STEPS := check-chains check-pd check-vt check-skew check-scan-shift check-reset-x

checks:
	@$(call run_steps,$(CHECK_STEPS))

# The steps that make signoff and CI may take as PROJECT_CHECKS
OWN_CHECKS := $(CHECK_STEPS) check-skew-1600 check-slew

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# plant_faults.py copies the final layout and netlist with the faults that
# each check must report. The skew check times the copy at SS alone, from
# estimates, because the copy's clock net no longer matches the SPEF.
FAULTS_DIR := $(CHECKS_DIR)/faults

checks-faults:
	@test -f "$(CHECKS_DEF)" && test -f "$(CHECKS_NETLIST)" \
	    || { echo "checks-faults: no layout or netlist in $(CHECKS_PNR_DIR)"; exit 1; }
	python3 scripts/plant_faults.py $(CHECKS_DEF) $(CHECKS_NETLIST) $(FAULTS_DIR) $(CHECKS_LEFS)

check-chains-bad: checks-faults
	@status=0; CHECK_DEF=$(FAULTS_DIR)/launceston.def $(openroad_check) scripts/check_chains.tcl \
	    > $(FAULTS_DIR)/check_chains.log 2>&1 || status=$$?; \
	$(call failed_as_planned,check-chains-bad,$(FAULTS_DIR)/check_chains.log,$$status, \
	    chain_ports chain_balance chain_membership scan_enable chain_order)

check-pd-bad: checks-faults
	@status=0; CHECK_DEF=$(FAULTS_DIR)/launceston.def CHECK_NETLIST=$(FAULTS_DIR)/launceston.v \
	    $(openroad_check) scripts/check_pd.tcl > $(FAULTS_DIR)/check_pd.log 2>&1 || status=$$?; \
	$(call failed_as_planned,check-pd-bad,$(FAULTS_DIR)/check_pd.log,$$status, \
	    pd_pin_edges pd_pin_layer pd_pin_order pd_latency pd_polarity pd_clock)

check-vt-bad: checks-faults
	@status=0; CHECK_DEF=$(FAULTS_DIR)/launceston.def $(openroad_check) scripts/check_vt.tcl \
	    > $(FAULTS_DIR)/check_vt.log 2>&1 || status=$$?; \
	$(call failed_as_planned,check-vt-bad,$(FAULTS_DIR)/check_vt.log,$$status, \
	    slvt_share_logic slvt_share_every)

check-skew-bad: checks-faults
	@status=0; CHECK_DEF=$(FAULTS_DIR)/launceston.def CHECK_CORNERS=SS $(openroad_check) scripts/check_skew.tcl \
	    > $(FAULTS_DIR)/check_skew.log 2>&1 || status=$$?; \
	$(call failed_as_planned,check-skew-bad,$(FAULTS_DIR)/check_skew.log,$$status, \
	    clock_tree_SS spread_late_SS mean_late_SS spread_early_SS mean_early_SS)

check-scan-shift-bad: checks-faults
	@status=0; scripts/scan_shift.sh $(FAULTS_DIR)/launceston.v $(CHECKS_DIR)/scan_shift/faults \
	    > $(FAULTS_DIR)/scan_shift.log 2>&1 || status=$$?; \
	$(call failed_as_planned,check-scan-shift-bad,$(FAULTS_DIR)/scan_shift.log,$$status, \
	    "chain 0" "chain 1" "chain 2" "flop count" balance)

# The reset bench released at once leaves every control output unknown.
check-reset-x-bad:
	@mkdir -p $(FAULTS_DIR); status=0; scripts/reset_netlist.sh $(CHECKS_NETLIST) $(CHECKS_DIR)/reset_x/faults \
	    +reset_cycles=0 > $(FAULTS_DIR)/reset_netlist.log 2>&1 || status=$$?; \
	$(call failed_as_planned,check-reset-x-bad,$(FAULTS_DIR)/reset_netlist.log,$$status, \
	    out_valid out_sof out_sol)

# The slew check must fail when the share that it allows is cut to 20%.
check-slew-bad:
	@mkdir -p $(FAULTS_DIR); status=0; CHECK_DEF=$(CHECKS_DEF) CHECK_SPEF=$(CHECKS_SPEF) \
	    CHECK_SDC=constraints/launceston_1600_func.sdc CHECK_SLEW_SHARE=20 $(openroad_check) scripts/check_slew.tcl \
	    > $(FAULTS_DIR)/check_slew.log 2>&1 || status=$$?; \
	$(call failed_as_planned,check-slew-bad,$(FAULTS_DIR)/check_slew.log,$$status,data_slew)

CHECK_BAD_STEPS := $(addsuffix -bad,$(CHECK_STEPS)) check-slew-bad

checks-bad:
	@$(call run_steps,$(CHECK_BAD_STEPS))

.PHONY: class-paths check-chains check-pd check-vt check-skew check-skew-1600 check-slew check-scan-shift check-reset-x checks checks-faults \
    $(CHECK_BAD_STEPS) checks-bad
