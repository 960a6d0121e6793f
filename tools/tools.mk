# ==============================================================================
# tools.mk
# Synthesis and equivalence commands of the build
# ==============================================================================
#
# gatesyn synthesizes, eqcheck proves the netlist against the RTL.
# Included by the top Makefile, which gives RTL_FILES, FUNC_SDC, THREADS, SYNTH_THREADS and
# stamped.

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NLDM_DIR     := $(PLATFORM_DIR)/lib/NLDM
SRAM_LIB     := $(NLDM_DIR)/fakeram7_256x256.lib
SRAM_LEF     := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef

SYNTH_DIR    := build/synth
EQUIV_DIR    := build/equiv
LIB_COPY_DIR := $(SYNTH_DIR)/lib

SYNTH_NETLIST := $(SYNTH_DIR)/launceston.v
SYNTH_SDC     := $(SYNTH_DIR)/launceston.sdc

# ------------------------------------------------------------------------------
# Cell libraries at SS, in three thresholds
# ------------------------------------------------------------------------------
CELL_LIB_NAMES := $(foreach vt,RVT LVT SLVT, \
    asap7sc7p5t_AO_$(vt)_SS_nldm_211120 \
    asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122 \
    asap7sc7p5t_OA_$(vt)_SS_nldm_211120 \
    asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120 \
    asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123)

CELL_LIBS := $(patsubst %,$(LIB_COPY_DIR)/%.lib,$(CELL_LIB_NAMES))

CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(SRAM_LEF)

# Unzipped copies, outside the repository
$(LIB_COPY_DIR)/%.lib:
	@mkdir -p $(LIB_COPY_DIR)
	@if [ -f $(NLDM_DIR)/$*.lib.gz ]; then gunzip -c $(NLDM_DIR)/$*.lib.gz > $@.part; \
	else cp $(NLDM_DIR)/$*.lib $@.part; fi
	@mv $@.part $@

libraries: $(CELL_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(CELL_LIBS) $(SRAM_LIB)

synth: $(CELL_LIBS)
	@$(call stamped,$(SYNTH_DIR)/inputs.sha256,$(SYNTH_INPUTS),$(SYNTH_NETLIST),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth-run)

synth-run:
	rm -rf $(SYNTH_DIR)/run
	mkdir -p $(SYNTH_DIR)/run
	LIBERTY="$(CELL_LIBS) $(SRAM_LIB)" LEF="$(CELL_LEFS)" RC_FILE=$(PLATFORM_DIR)/setRC.tcl THREADS=$(SYNTH_THREADS) \
	    $(GATESYN) --run-record $(SYNTH_DIR)/run/record.json tools/synth.tcl $(SYNTH_DIR)/run $(FUNC_SDC) $(RTL_FILES) \
	    > $(SYNTH_DIR)/run/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/run/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/run/synth.log || true
	rm -rf $(SYNTH_DIR)/stages
	mv $(SYNTH_DIR)/run/stages $(SYNTH_DIR)/stages
	cp $(FUNC_SDC) $(SYNTH_SDC)
	mv $(SYNTH_DIR)/run/launceston.v $(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
# ------------------------------------------------------------------------------
# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the
# real folder behind build/equiv/NAME with every input copied into in/ below it.
# EQUIV_SCAN=1 proves a scan-inserted netlist in functional mode: scan_en is held at 0 and
# the scan outputs leave both designs.
EQUIV_NAME    ?= synth
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_SCAN    ?= 0
EQUIV_WALL_S  ?= 3600
EQUIV_RUN_DIR  = $(EQUIV_DIR)/$(EQUIV_NAME)
EQUIV_INPUTS   = $(RTL_FILES) $(EQUIV_NETLIST) $(SYNTH_DIR)/stages/ladder.txt tools/tools.mk tools/strip_ports.py \
                 $(CELL_LIBS) $(SRAM_LIB)

ifeq ($(EQUIV_SCAN),1)
EQUIV_REMOVED := --remove-port scan_out
else
EQUIV_REMOVED :=
endif

equiv: $(CELL_LIBS)
	@$(call stamped,$(EQUIV_RUN_DIR)/inputs.sha256,$(EQUIV_INPUTS),$(EQUIV_RUN_DIR)/pass,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv-run)

equiv-run:
	rm -rf $(EQUIV_RUN_DIR)
	mkdir -p $(EQUIV_RUN_DIR)/in
	$(GATESYN) ref --top launceston $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIB)) $(EQUIV_REMOVED) \
	    --findings $(EQUIV_RUN_DIR)/in/findings.txt -o $(EQUIV_RUN_DIR)/in/reference.v $(RTL_FILES) \
	    > $(EQUIV_RUN_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_RUN_DIR)/reference.log; exit 1; }
ifeq ($(EQUIV_SCAN),1)
	python3 tools/strip_ports.py $(EQUIV_NETLIST) $(EQUIV_RUN_DIR)/in/netlist.v scan_out
else
	cp $(EQUIV_NETLIST) $(EQUIV_RUN_DIR)/in/netlist.v
endif
	cp -r $(SYNTH_DIR)/stages $(EQUIV_RUN_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'launceston'"; \
	  echo "verilog_design2_top: 'launceston'"; \
	  echo "liberty_files:"; \
	  for lib in $(CELL_LIBS) $(SRAM_LIB); do echo "  - '$$(realpath $$lib)'"; done; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['pix_clk']"; \
	  if [ $(EQUIV_SCAN) = 1 ]; then echo "constants: {scan_en: 0}"; fi; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(EQUIV_RUN_DIR)/job.yaml
	cd $$(realpath $(EQUIV_RUN_DIR)) && { status=0; $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	    grep "Verdict" run.log || tail -5 run.log; echo "equivalence: exit $$status"; test $$status -eq 0; }
	touch $(EQUIV_RUN_DIR)/pass

.PHONY: libraries synth synth-run equiv equiv-run
