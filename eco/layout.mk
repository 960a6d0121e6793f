# ==============================================================================
# layout.mk
# Synthesis, layout ECO, views and checks of release 1.2
# ==============================================================================

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PNR_DIR   := $(ECO_DIR)/pnr
ECO_REPORTS   := $(ECO_PNR_DIR)/reports
ECO_CONES     := $(ECO_PNR_DIR)/cones.tcl
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_LEFS       = $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef

# The files of the ECO's layout, for the steps that the release's make runs
eco_layout_files = PNR_DIR=$(ECO_PNR_DIR) FINAL_DB=$(ECO_PNR_DIR)/6_final.odb \
    FINAL_DEF=$(ECO_PNR_DIR)/launceston.final.def FINAL_GDS=$(ECO_PNR_DIR)/launceston.gds \
    FINAL_NETLIST=$(ECO_PNR_DIR)/launceston.final.v VIEWS_DIR=$(ECO_VIEWS_DIR)

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
eco-synth: eco-rtl
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(sort $(wildcard $(ECO_RTL_DIR)/*.v))"

# ------------------------------------------------------------------------------
# Cones of the new and changed registers
# ------------------------------------------------------------------------------
eco-cones: synth eco-synth
	@mkdir -p $(ECO_PNR_DIR)
	python3 eco/cones.py $(SYNTH_NETLIST) $(ECO_SYNTH_DIR)/launceston.v eco/registers.txt $(ECO_CONES).part \
	    $(ECO_LEFS) \
	    | tee $(ECO_PNR_DIR)/cones.log
	mv $(ECO_CONES).part $(ECO_CONES)

# ------------------------------------------------------------------------------
# ECO on the routed database, then fill and GDS
# ------------------------------------------------------------------------------
# The edits start from release 1.1's final database and its extraction. Each
# step saves its database and runs again only when the content of its inputs
# changes.
eco_environment = $(layout_environment) $(late_environment) FLOW_RESULTS=$(ECO_PNR_DIR) \
    FLOW_REPORTS=$(ECO_REPORTS) FLOW_EXTRACTOR=$(OPENROAD)

ECO_COMMON = $(FLOW_COMMON) $(LATE_COMMON) flow/chains.tcl flow/extract.tcl flow/rc_extract.tcl \
    eco/eco_common.tcl eco/layout.mk

ECO_EDITS_INPUTS = $(PNR_DIR)/6_final.sha256 $(ECO_CONES) $(ECO_COMMON) eco/eco_edits.tcl

eco-edits: layout eco-cones
	@$(call stamped,$(ECO_PNR_DIR)/6_1_eco_edits.sha256,$(ECO_EDITS_INPUTS),$(ECO_PNR_DIR)/6_1_eco_edits.odb,$(MAKE) --no-print-directory eco-edits-run)

eco-edits-run:
	mkdir -p $(ECO_REPORTS)
	$(eco_environment) FLOW_DB_IN=$(PNR_DIR)/6_final.odb FLOW_ROUTED_SPEF=$(PNR_DIR)/launceston.final.spef \
	    ECO_CONES=$(ECO_CONES) $(call layout_run,eco/eco_edits.tcl,$(ECO_REPORTS)/eco_edits.log)
	grep -h "^ECO\|^router violations" $(ECO_REPORTS)/eco_edits.log

ECO_REPAIR_INPUTS = $(ECO_PNR_DIR)/6_1_eco_edits.sha256 $(ECO_COMMON) eco/eco_repair.tcl

eco-layout: eco-edits
	@$(call stamped,$(ECO_PNR_DIR)/6_final.sha256,$(ECO_REPAIR_INPUTS),$(ECO_PNR_DIR)/6_final.odb $(ECO_PNR_DIR)/launceston.gds,$(MAKE) --no-print-directory eco-layout-run)

eco-layout-run:
	$(eco_environment) FLOW_DB_IN=$(ECO_PNR_DIR)/6_1_eco_edits.odb \
	    $(call layout_run,eco/eco_repair.tcl,$(ECO_REPORTS)/eco_repair.log)
	grep -h "^ECO\|^router violations" $(ECO_REPORTS)/eco_repair.log
	FLOW_HOME=$(FLOW_HOME) FLOW_DB_IN=$(ECO_PNR_DIR)/6_final.odb FLOW_GDS=$(ECO_PNR_DIR)/launceston.gds \
	    $(call layout_run,$(GDS_SCRIPT),$(ECO_REPORTS)/gds.log)

.PHONY: eco-synth eco-cones eco-edits eco-edits-run eco-layout eco-layout-run

# ------------------------------------------------------------------------------
# Equivalence of the ECO's netlist with the patched RTL
# ------------------------------------------------------------------------------
eco-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_NAME=eco-final EQUIV_NETLIST=$(ECO_PNR_DIR)/launceston.final.v EQUIV_SCAN=1 \
	    SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(sort $(wildcard $(ECO_RTL_DIR)/*.v))"

# ------------------------------------------------------------------------------
# Views, sign-off and the own checks of the ECO's layout
# ------------------------------------------------------------------------------
eco-views:
	$(MAKE) --no-print-directory views $(eco_layout_files)

eco-views-release:
	@for file in $(RELEASE_VIEWS); do \
	    test -f $(ECO_VIEWS_DIR)/$$file || { echo "eco-views-release: $(ECO_VIEWS_DIR)/$$file is missing"; exit 1; }; done
	mkdir -p views/release_1_2
	cp $(addprefix $(ECO_VIEWS_DIR)/,$(RELEASE_VIEWS)) views/release_1_2/

eco-views-timing:
	$(MAKE) --no-print-directory views-timing $(eco_layout_files) \
	    VIEWS_SIGNOFF_REPORT=$(if $(VIEWS_SIGNOFF_REPORT),build/signoff/launceston_eco/report.json)

eco-views-model:
	$(MAKE) --no-print-directory views-model $(eco_layout_files)

eco-top-hold:
	$(MAKE) --no-print-directory top-hold TOP_HOLD_NETLIST=$(ECO_PNR_DIR)/launceston.final.v \
	    TOP_HOLD_SPEF=$(ECO_PNR_DIR)/launceston.final.spef TOP_HOLD_DIR=$(ECO_DIR)/top_hold

eco-check-floorplan:
	$(check_environment) CHECK_DEF=$(ECO_PNR_DIR)/launceston.final.def \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -v "^\[INFO ODB"

eco-checks:
	$(MAKE) --no-print-directory checks CHECKS_PNR_DIR=$(ECO_PNR_DIR) CHECKS_DIR=$(ECO_DIR)/checks

eco-class-paths:
	$(MAKE) --no-print-directory class-paths CHECKS_PNR_DIR=$(ECO_PNR_DIR) CHECKS_DIR=$(ECO_DIR)/checks

eco-signoff-whole:
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

.PHONY: eco-equiv eco-views eco-views-release eco-views-timing eco-views-model eco-top-hold eco-check-floorplan \
    eco-checks eco-class-paths eco-signoff-whole

# ------------------------------------------------------------------------------
# Steps of make signoff for release 1.2
# ------------------------------------------------------------------------------
# The ECO's own checks are those of release 1.1, run on the ECO's layout.
ECO_SIGNOFF_STEPS := eco-cases-check eco-synth eco-layout eco-views eco-signoff-whole eco-views-timing eco-views-model \
    eco-top-hold eco-check-floorplan eco-equiv eco-class-paths eco-checks

# ------------------------------------------------------------------------------
# Layout picture of release 1.2
# ------------------------------------------------------------------------------
# The cells that the ECO added are drawn ringed.
eco-layout-image:
	@test -f $(ECO_PNR_DIR)/launceston.final.def || { echo "eco-layout-image: the ECO's final DEF is missing"; exit 1; }
	$(IMAGE_PYTHON) scripts/layout_picture.py --def $(ECO_PNR_DIR)/launceston.final.def --lef $(IMAGE_LEFS) \
	    --mark $(ECO_PNR_DIR)/eco_cells.txt --out doc/images/layout_1_2.png

.PHONY: eco-layout-image
