# ==============================================================================
# Makefile
# Build, checks and sign-off of launceston
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
THREADS     ?= 4

# Steps whose results depend on their thread count run at a pinned count,
# whatever THREADS is, so that a rebuild from a clean checkout gives the same
# netlist and the same layout: synthesis at 4, every layout stage at 8.
override SYNTH_THREADS := 4
override PNR_THREADS   := 8

# Kit and flow scripts, where the environment does not name them
export FLOW_HOME ?= /opt/orfs/flow

RTL_FILES      := $(sort $(wildcard rtl/*.v))

# Synthesis and the layout close at the 1.6 GHz grade, and sign-off judges the
# same layout at both grades: FUNC_SDC is the grade that the flow closes,
# FUNC_SDC_1500 the requirements' grade.
FUNC_SDC       := constraints/launceston_1600_func.sdc
FUNC_SDC_1500  := constraints/launceston_func.sdc
SHIFT_SDC      := constraints/launceston_shift.sdc
SIGNOFF_CONFIG := signoff/launceston.toml
PLACED_DEF     ?= build/pnr/launceston.placed.def
PLACED_NETLIST ?= build/pnr/launceston.placed.v

# Last layout of the flow, after routing and the ECO
FINAL_DB       ?= build/pnr/6_final.odb
FINAL_DEF      ?= build/pnr/launceston.final.def
FINAL_GDS      ?= build/pnr/launceston.gds
FINAL_NETLIST  ?= build/pnr/launceston.final.v
ROUTER_LOGS    ?= build/pnr/reports/5_route.log build/pnr/reports/6_eco.log
FINAL_STAGE    ?= gds

.DEFAULT_GOAL := ci

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A long stage runs again when the sha256 of its inputs differs from the sum that its last
# good run left, whatever the files' dates: $(call stamped,STAMP,INPUTS,OUTPUTS,COMMAND).
stamped = sum=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
    if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ] && ls $(3) > /dev/null 2>&1; then \
        echo "$(1): inputs unchanged"; \
    else \
        rm -f $(1); $(4); mkdir -p $(dir $(1)); echo "$$sum" > $(1); \
    fi

# Synthesis and equivalence
include tools/tools.mk

# Floorplan, scan, placement
-include flow/flow.mk

# ------------------------------------------------------------------------------
# Cases and bench
# ------------------------------------------------------------------------------
# The model writes every case pair into build/cases, and each must equal the
# committed pair byte for byte: the eleven locked runs and white_level.
CASES_DIR  := build/cases
CASE_RUNS  := workload borders blanking packets reset gaps random reset_rows reset_flush \
    reset_release reset_start white_level
CASES_BAD  := build/cases-bad

# $(call cases_compare,MODEL,FOLDER): one line for each pair, and exit 1 unless
# the model wrote every pair and each equals the committed one. A generator
# that stops still leaves the pairs that it wrote to be compared.
cases_compare = rm -rf $(2); mkdir -p $(2); status=0; \
    python3 $(1)/gen_cases.py --out $(2) $(CASE_RUNS) || status=1; \
    equal=0; total=0; \
    for run in $(CASE_RUNS); do \
        total=$$((total + 1)); problems=""; \
        for kind in stim expect; do \
            file=$$run.$$kind.hex; \
            if [ ! -f $(2)/$$file ]; then problems="$$problems $$file not written,"; \
            elif [ ! -f tests/cases/$$file ]; then problems="$$problems $$file not committed,"; \
            elif ! cmp -s $(2)/$$file tests/cases/$$file; then problems="$$problems $$file differs,"; fi; \
        done; \
        if [ -z "$$problems" ]; then \
            equal=$$((equal + 1)); echo "pass $$run: stimulus and expected output equal the committed pair"; \
        else \
            echo "FAIL $$run:$${problems%,}"; \
        fi; \
    done; \
    echo "$$equal of $$total pairs equal"; \
    test $$status -eq 0 -a $$equal -eq $$total

cases:
	@$(call cases_compare,model,$(CASES_DIR))

# Write the pairs into tests/cases: only white_level, since the locked pairs
# are never written there.
cases-write:
	python3 model/gen_cases.py --out tests/cases white_level

# With WHITE's default at 1022 the runs whose outputs reach 1023 must differ.
CASES_BAD_DEFAULT := s/^WHITE_DEFAULT = PIXEL_MAX/WHITE_DEFAULT = 1022/

cases-bad:
	rm -rf $(CASES_BAD)
	mkdir -p $(CASES_BAD)
	cp -r model $(CASES_BAD)/model
	rm -rf $(CASES_BAD)/model/__pycache__
	sed -i '$(CASES_BAD_DEFAULT)' $(CASES_BAD)/model/launceston_model.py
	grep -q '^WHITE_DEFAULT = 1022' $(CASES_BAD)/model/launceston_model.py \
	    || { echo "cases-bad: the model was not changed"; exit 1; }
	status=0; { $(call cases_compare,$(CASES_BAD)/model,$(CASES_BAD)/cases); } > $(CASES_BAD)/compare.log 2>&1 \
	    || status=$$?; \
	grep -E "^(pass|FAIL|[0-9]+ of)" $(CASES_BAD)/compare.log; \
	test $$status -ne 0 || { echo "cases-bad: the compare passed"; exit 1; }; \
	for run in workload white_level; do \
	    grep -q "^FAIL $$run:" $(CASES_BAD)/compare.log || { echo "cases-bad: $$run passed"; exit 1; }; \
	done; \
	echo "cases-bad: the compare failed as it must with WHITE_DEFAULT = 1022"

bench:
	tb/run_bench.sh

# Every run again from random register and SRAM states, seeds 1 to 16 and all
# ones
bench-random-start:
	tb/run_bench.sh random-start

# Broken cases that the testbench must fail
bench-faults:
	tb/run_bench.sh faults

# ------------------------------------------------------------------------------
# Timing of the synthesized netlist
# ------------------------------------------------------------------------------
synth-timing: synth
	mkdir -p $(SYNTH_DIR)/timing
	LIBERTY="$(CELL_LIBS) $(SRAM_LIB)" NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) REPORT_DIR=$(SYNTH_DIR)/timing \
	    sta -no_init -no_splash -threads $(THREADS) -exit scripts/synth_timing.tcl > $(SYNTH_DIR)/timing/sta.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/timing/sta.log; exit 1; }
	grep -h "^worst\|^tns" $(SYNTH_DIR)/timing/summary.txt

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
place: synth
	@test -f flow/flow.mk || { echo "place: the flow's make include flow/flow.mk is missing"; exit 1; }
	$(MAKE) --no-print-directory flow-place

# Routing and the ECO, to the GDS
layout: synth
	@test -f flow/flow.mk || { echo "layout: the flow's make include flow/flow.mk is missing"; exit 1; }
	$(MAKE) --no-print-directory $(FINAL_STAGE)

check-floorplan:
	@test -f flow/flow.mk || { echo "check-floorplan: the flow's make include flow/flow.mk is missing"; exit 1; }
	$(MAKE) --no-print-directory flow-check-floorplan

# ------------------------------------------------------------------------------
# Equivalence of the flow's netlists with the RTL
# ------------------------------------------------------------------------------
equiv-placed:
	$(MAKE) --no-print-directory equiv EQUIV_NAME=placed EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_SCAN=1

equiv-final:
	$(MAKE) --no-print-directory equiv EQUIV_NAME=final EQUIV_NETLIST=$(FINAL_NETLIST) EQUIV_SCAN=1

# ------------------------------------------------------------------------------
# Reports of the routed layout
# ------------------------------------------------------------------------------
# One session at SS in functional mode judges the layout and extracts the
# wires, and three more time the other modes and corners from its SPEF.
REPORT_DIR := build/ci-reports
REPORT_SESSIONS := SS_shift FF_func FF_shift

report_environment = REPORT_DEF=$(FINAL_DEF) REPORT_SETTINGS=flow/settings.tcl \
    REPORT_SPEF=$(REPORT_DIR)/launceston.spef

report-layout:
	@test -f $(FINAL_DEF) || { echo "report-layout: $(FINAL_DEF) is missing"; exit 1; }
	rm -rf $(REPORT_DIR)
	mkdir -p $(REPORT_DIR)
	$(report_environment) REPORT_LAYOUT=1 REPORT_CORNER=SS REPORT_MODE=func REPORT_SDC=$(FUNC_SDC) \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/flow_reports.tcl \
	    > $(REPORT_DIR)/SS_func.log 2>&1 || { tail -20 $(REPORT_DIR)/SS_func.log; exit 1; }

report-SS_shift report-FF_func report-FF_shift: report-%: report-layout
	$(report_environment) REPORT_CORNER=$(word 1,$(subst _, ,$*)) REPORT_MODE=$(word 2,$(subst _, ,$*)) \
	    REPORT_SDC=$(if $(filter func,$(word 2,$(subst _, ,$*))),$(FUNC_SDC),$(SHIFT_SDC)) \
	    $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/flow_reports.tcl > $(REPORT_DIR)/$*.log 2>&1 \
	    || { tail -20 $(REPORT_DIR)/$*.log; exit 1; }

# Detoured nets of the detailed route, before the ECO, on paths within 30 ps
# of failing: the rule that the ECO uses to pick nets to route again, on the
# router's own extraction.
DETOUR_REPORT := build/pnr/reports/5_route_detours.txt
detour-report:
	@test -f build/pnr/5_route.odb || { echo "detour-report: build/pnr/5_route.odb is missing"; exit 1; }
	$(layout_environment) $(late_environment) FLOW_DB_IN=build/pnr/5_route.odb \
	    FLOW_ROUTED_SPEF=build/pnr/launceston.routed.spef DETOUR_SLACK=30 DETOUR_LENGTH=60 DETOUR_RATIO=2 \
	    $(call layout_run,scripts/detour_report.tcl,$(DETOUR_REPORT))
	grep "^detour" $(DETOUR_REPORT)

# Pins, route guides, wire and worst setup path of one net of the detailed
# route, before the ECO (make net-report NET=name). It judges nothing.
net-report:
	@test -n "$(NET)" || { echo "net-report: give the net as NET=name"; exit 1; }
	@test -f build/pnr/5_route.odb || { echo "net-report: build/pnr/5_route.odb is missing"; exit 1; }
	$(layout_environment) $(late_environment) FLOW_DB_IN=build/pnr/5_route.odb \
	    FLOW_ROUTED_SPEF=build/pnr/launceston.routed.spef NET='$(NET)' \
	    $(call layout_run,scripts/net_report.tcl,build/pnr/reports/net_report.txt)
	grep "^net_report\|slack" build/pnr/reports/net_report.txt

# Port budgets of the final layout as the flow's own late sessions time them,
# both corners and modes loaded, with the worst slack of each interface in
# PORT_DIR as views-timing writes it. flow-timing holds setup at SS and hold
# at FF to views-timing's session of sign-off's kind, within 1 ps.
PORT_DB   ?= $(FINAL_DB)
PORT_SPEF ?= build/pnr/launceston.final.spef
PORT_DIR  ?= build/pnr/reports/port_timing

port-timing:
	@test -f $(PORT_DB) || { echo "port-timing: $(PORT_DB) is missing"; exit 1; }
	rm -rf $(PORT_DIR)
	mkdir -p $(PORT_DIR)
	$(layout_environment) $(late_environment) FLOW_REPORTS=$(PORT_DIR) FLOW_DB_IN=$(PORT_DB) \
	    FLOW_ROUTED_SPEF=$(PORT_SPEF) FLOW_EXTRACTOR=$(OPENROAD) PORT_FIGURES_DIR=$(PORT_DIR) \
	    $(call layout_run,scripts/port_timing.tcl,$(PORT_DIR)/port_timing.log)
	grep "^port budgets" $(PORT_DIR)/port_timing.log

# views-timing's figures of the flow's grade
FLOW_TIMING_SIGNOFF_KIND ?= $(VIEWS_TIMING_DIR)/1600_func

# A failed interface stays open where signoff/pending lists it as
# flow_timing.INTERFACE_CHECK.
flow-timing: port-timing
	@$(call judged,flow_timing,python3 scripts/views_compare.py flow $(PORT_DIR)/func_SS_flow.txt \
	    $(FLOW_TIMING_SIGNOFF_KIND)_SS_project.txt $(PORT_DIR)/func_FF_flow.txt $(FLOW_TIMING_SIGNOFF_KIND)_FF_project.txt)

# The comparison must fail on the flow's session with the phase-detect output
# budget raised from 330 to 332 ps.
FLOW_TIMING_BAD := build/pnr/reports/port_timing_bad

flow-timing-bad:
	rm -rf $(FLOW_TIMING_BAD)
	mkdir -p $(FLOW_TIMING_BAD)
	sed 's/-max 330\.0 \[get_ports {pd_out/-max 332.0 [get_ports {pd_out/' $(FUNC_SDC) > $(FLOW_TIMING_BAD)/func.sdc
	grep -q -- "-max 332.0 \[get_ports {pd_out" $(FLOW_TIMING_BAD)/func.sdc || { echo "flow-timing-bad: no budget changed"; exit 1; }
	$(MAKE) --no-print-directory port-timing FUNC_SDC=$(FLOW_TIMING_BAD)/func.sdc PORT_DIR=$(FLOW_TIMING_BAD)/session
	status=0; python3 scripts/views_compare.py flow $(FLOW_TIMING_BAD)/session/func_SS_flow.txt \
	    $(FLOW_TIMING_SIGNOFF_KIND)_SS_project.txt $(FLOW_TIMING_BAD)/session/func_FF_flow.txt \
	    $(FLOW_TIMING_SIGNOFF_KIND)_FF_project.txt > $(FLOW_TIMING_BAD)/compare.log || status=$$?; \
	cat $(FLOW_TIMING_BAD)/compare.log; \
	test $$status -eq 1 && grep -q "^FAIL bus_out setup:" $(FLOW_TIMING_BAD)/compare.log \
	    && echo "flow-timing-bad: the comparison failed as it must"

check-flow:
	status=0; $(MAKE) --no-print-directory -j $(THREADS) $(addprefix report-,$(REPORT_SESSIONS)) || status=$$?; \
	tclsh scripts/check_flow.tcl signoff/pending "$(ROUTER_LOGS)" $(REPORT_DIR)/SS_func.log \
	    $(addprefix $(REPORT_DIR)/,$(addsuffix .log,$(REPORT_SESSIONS))) && test $$status -eq 0

# The check must fail on reports that each break one rule: a constraint that
# matches nothing, an unconstrained endpoint, an illegal macro, an unconnected
# supply pin, an unrouted net, router markers and negative slack, with an
# empty pending list.
BAD_REPORT_DIR := build/ci-reports-bad

check-flow-bad:
	rm -rf $(BAD_REPORT_DIR)
	mkdir -p $(BAD_REPORT_DIR)
	: > $(BAD_REPORT_DIR)/pending
	sed '$$a [INFO DRT-0199]   Number of violations = 3.' $(lastword $(ROUTER_LOGS)) > $(BAD_REPORT_DIR)/router.log
	sed -e '/^==== constraints func end/i [WARNING STA-0366] port '"'"'in_dat[0]'"'"' not found.' \
	    -e '/^==== setup checks func end/i Warning: There are 2 unconstrained endpoints.' \
	    -e 's/^fact illegal_macros .*/fact illegal_macros 1/' \
	    -e 's/^fact unconnected_supply_pins .*/fact unconnected_supply_pins 4/' \
	    -e 's/^fact unrouted_nets .*/fact unrouted_nets 1/' \
	    -e 's/^fact setup_slack_ps func SS .*/fact setup_slack_ps func SS -3.5/' \
	    $(REPORT_DIR)/SS_func.log > $(BAD_REPORT_DIR)/SS_func.log
	status=0; tclsh scripts/check_flow.tcl $(BAD_REPORT_DIR)/pending $(BAD_REPORT_DIR)/router.log \
	    $(BAD_REPORT_DIR)/SS_func.log > $(BAD_REPORT_DIR)/check.log 2>&1 || status=$$?; \
	grep "^FAIL" $(BAD_REPORT_DIR)/check.log; \
	test $$status -eq 1 && for item in constraints constrained macros supply unrouted router_drc setup/func/SS; do \
	    grep -q "^FAIL $$item:" $(BAD_REPORT_DIR)/check.log || { echo "check-flow-bad: $$item passed"; exit 1; }; \
	done && echo "check-flow-bad: the check failed as it must"

# ------------------------------------------------------------------------------
# Feed points of the sign-off drop analysis
# ------------------------------------------------------------------------------
FEEDS_TOML := signoff/launceston.feeds.toml

feed-points:
	@test -f $(FINAL_DEF) || { echo "feed-points: $(FINAL_DEF) is missing"; exit 1; }
	FEED_DEF=$(FINAL_DEF) FEED_SETTINGS=flow/settings.tcl FEED_TOML=$(FEEDS_TOML) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/feed_points.tcl 2>&1 | grep "^feed_points"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Each timing view is written in a session of its own mode and corner, from
# constraints without the driving cells of the inputs. The shift views leave
# scan_en free, so that it keeps its arcs to the scan flops and clock gates.
VIEWS_DIR        := build/views
VIEWS_CASES      := func_SS func_FF shift_SS shift_FF
VIEWS_CASES_1600 := 1600_func_SS 1600_func_FF
VIEWS_SDCS        = $(foreach case,$(VIEWS_CASES) $(VIEWS_CASES_1600),$(VIEWS_DIR)/launceston_$(case).sdc)
VIEWS_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# $(call views_liberty,CORNER): the kit's cells and the SRAM at one corner
views_liberty = $(foreach vt,RVT LVT SLVT, \
    $(foreach group,AO OA SIMPLE,$(VIEWS_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
    $(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(VIEWS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(VIEWS_LIB_DIR)/fakeram7_256x256.lib

# The kit's LEFs, for sessions that time the flat block as sign-off does
VIEWS_LEF_DIR  = $(FLOW_HOME)/platforms/asap7/lef
VIEWS_LEFS     = $(VIEWS_LEF_DIR)/asap7_tech_1x_201209.lef \
    $(foreach flavour,R L SL,$(VIEWS_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(VIEWS_LEF_DIR)/fakeram7_256x256.lef

# A case is MODE_CORNER at the requirements' grade, 1600_MODE_CORNER at the
# 1.6 GHz grade, whose shift mode is the same.
views_grade  = $(if $(filter 1600_%,$(1)),1600_)
views_mode   = $(word 1,$(subst _, ,$(patsubst 1600_%,%,$(1))))
views_corner = $(word 2,$(subst _, ,$(patsubst 1600_%,%,$(1))))
views_source = constraints/launceston_$(call views_grade,$(1))$(call views_mode,$(1)).sdc
views_sta      = sta -no_init -no_splash -threads 1 -exit
views_openroad = $(OPENROAD) -no_init -no_splash -threads 1 -exit

views_environment = FLOW_THREADS=$(PNR_THREADS) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(FINAL_DB)

views:
	@for file in $(FINAL_DB) $(FINAL_DEF) $(FINAL_GDS); do \
	    test -f $$file || { echo "views: $$file is missing"; exit 1; }; done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	grep -v "^set_driving_cell" $(FUNC_SDC) > $(VIEWS_DIR)/launceston_views_func.sdc
	grep -v -e "^set_driving_cell" -e "^set_case_analysis 1 \[get_ports scan_en\]" $(SHIFT_SDC) \
	    > $(VIEWS_DIR)/launceston_views_shift.sdc
	! grep -q "^set_case_analysis" $(VIEWS_DIR)/launceston_views_shift.sdc
	$(views_environment) VIEWS_STEP=abstract VIEWS_MODE=func VIEWS_CORNER=SS \
	    $(call layout_run,flow/views.tcl,$(VIEWS_DIR)/abstract.log)
	FLOW_THREADS=$(PNR_THREADS) RC_DEF=$(FINAL_DEF) RC_SPEF=$(VIEWS_DIR)/launceston.spef \
	    $(OPENROAD) -no_init -no_splash -exit flow/rc_extract.tcl > $(VIEWS_DIR)/extract.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/extract.log; exit 1; }
	for mode in func shift; do for corner in SS FF; do \
	    $(views_environment) VIEWS_STEP=timing VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
	        $(call layout_run,flow/views.tcl,$(VIEWS_DIR)/timing_$${mode}_$${corner}.log); \
	done; done
	$(MAKE) --no-print-directory -j $(THREADS) $(VIEWS_SDCS)
	cp $(FINAL_GDS) $(VIEWS_DIR)/launceston.gds
	ls -l $(VIEWS_DIR)

# Hand-off constraints of one mode and corner, with the port budgets' reference
# pin resolved to its measured clock arrival
$(VIEWS_SDCS): $(VIEWS_DIR)/launceston_%.sdc: $(VIEWS_DIR)/launceston.v $(VIEWS_DIR)/launceston.spef \
    $(FUNC_SDC) $(FUNC_SDC_1500) $(SHIFT_SDC) scripts/handoff_sdc.tcl scripts/shift_gates.tcl
	VIEWS_LEF="$(VIEWS_LEFS)" VIEWS_LIBERTY="$(call views_liberty,$(call views_corner,$*))" \
	    VIEWS_NETLIST=$(VIEWS_DIR)/launceston.v \
	    VIEWS_SPEF=$(VIEWS_DIR)/launceston.spef VIEWS_CORNER=$(call views_corner,$*) VIEWS_MODE=$(call views_mode,$*) \
	    VIEWS_SDC=$(call views_source,$*) VIEWS_HANDOFF_SDC=$@ \
	    $(views_openroad) scripts/handoff_sdc.tcl > $(VIEWS_DIR)/handoff_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/handoff_$*.log; rm -f $@; exit 1; }
	grep "^handoff_sdc $(call views_mode,$*) " $(VIEWS_DIR)/handoff_$*.log

# Release copies, committed with the generator
RELEASE_VIEWS := launceston.lef launceston_SS.lib launceston_FF.lib launceston_shift_SS.lib launceston_shift_FF.lib \
    launceston_pd_pin_order.csv

views-release:
	@for file in $(RELEASE_VIEWS); do \
	    test -f $(VIEWS_DIR)/$$file || { echo "views-release: $(VIEWS_DIR)/$$file is missing"; exit 1; }; done
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(RELEASE_VIEWS)) views/

# ------------------------------------------------------------------------------
# Timing of the hand-off views
# ------------------------------------------------------------------------------
# The block, flat from its netlist and SPEF, is timed in each mode and corner
# once with the project's constraints and once with the hand-off constraints,
# and the worst slack of each interface must agree within 1 ps.
# VIEWS_SIGNOFF_REPORT names a sign-off report.json to hold them against too.
VIEWS_TIMING_DIR     = $(VIEWS_DIR)/timing
VIEWS_SIGNOFF_REPORT ?=
VIEWS_SIGNOFF_REPORT_1600 ?=
VIEWS_FIGURES        = $(foreach case,$(VIEWS_CASES) $(VIEWS_CASES_1600),$(VIEWS_TIMING_DIR)/$(case)_project.txt \
                           $(VIEWS_TIMING_DIR)/$(case)_handoff.txt)

views_flat = VIEWS_LEF="$(VIEWS_LEFS)" VIEWS_LIBERTY="$(call views_liberty,$(call views_corner,$(1)))" \
    VIEWS_NETLIST=$(VIEWS_DIR)/launceston.v VIEWS_SPEF=$(VIEWS_DIR)/launceston.spef

$(VIEWS_TIMING_DIR)/%_project.txt: $(VIEWS_DIR)/launceston.v $(VIEWS_DIR)/launceston.spef $(FUNC_SDC) $(FUNC_SDC_1500) \
    $(SHIFT_SDC) scripts/views_timing.tcl scripts/shift_gates.tcl
	@mkdir -p $(dir $@)
	$(call views_flat,$*) VIEWS_SDC=$(call views_source,$*) VIEWS_FIGURES=$@.part \
	    $(views_openroad) scripts/views_timing.tcl > $(VIEWS_TIMING_DIR)/$*_project.log 2>&1 \
	    || { tail -20 $(VIEWS_TIMING_DIR)/$*_project.log; exit 1; }
	mv $@.part $@

$(VIEWS_TIMING_DIR)/%_handoff.txt: $(VIEWS_DIR)/launceston_%.sdc $(VIEWS_DIR)/launceston.spef scripts/views_timing.tcl \
    scripts/shift_gates.tcl
	@mkdir -p $(dir $@)
	$(call views_flat,$*) VIEWS_SDC=$< VIEWS_STANDALONE=1 VIEWS_FIGURES=$@.part \
	    $(views_openroad) scripts/views_timing.tcl > $(VIEWS_TIMING_DIR)/$*_handoff.log 2>&1 \
	    || { tail -20 $(VIEWS_TIMING_DIR)/$*_handoff.log; exit 1; }
	mv $@.part $@

views-timing:
	$(MAKE) --no-print-directory -j $(THREADS) $(VIEWS_FIGURES)
	status=0; \
	python3 scripts/views_compare.py timing $(VIEWS_TIMING_DIR) $(VIEWS_CASES) \
	    $(if $(VIEWS_SIGNOFF_REPORT),--signoff $(VIEWS_SIGNOFF_REPORT)) || status=1; \
	python3 scripts/views_compare.py timing $(VIEWS_TIMING_DIR) $(VIEWS_CASES_1600) \
	    $(if $(VIEWS_SIGNOFF_REPORT_1600),--signoff $(VIEWS_SIGNOFF_REPORT_1600)) || status=1; \
	exit $$status

# The comparison must fail on hand-off constraints whose phase-detect output
# budget was raised from 330 to 340 ps. That leaves the block's worst slack as
# it is and moves only the bus output's.
VIEWS_BAD_DIR = $(VIEWS_TIMING_DIR)/bad

views-timing-bad: $(VIEWS_TIMING_DIR)/func_SS_project.txt
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR)
	sed 's/-max \[expr {330\.0 /-max [expr {340.0 /' $(VIEWS_DIR)/launceston_func_SS.sdc \
	    > $(VIEWS_BAD_DIR)/launceston_func_SS.sdc
	grep -q "340\.0" $(VIEWS_BAD_DIR)/launceston_func_SS.sdc || { echo "views-timing-bad: no budget changed"; exit 1; }
	cp $(VIEWS_TIMING_DIR)/func_SS_project.txt $(VIEWS_BAD_DIR)/
	$(call views_flat,func_SS) VIEWS_SDC=$(VIEWS_BAD_DIR)/launceston_func_SS.sdc VIEWS_STANDALONE=1 \
	    VIEWS_FIGURES=$(VIEWS_BAD_DIR)/func_SS_handoff.txt \
	    $(views_openroad) scripts/views_timing.tcl > $(VIEWS_BAD_DIR)/func_SS_handoff.log 2>&1 \
	    || { tail -20 $(VIEWS_BAD_DIR)/func_SS_handoff.log; exit 1; }
	status=0; python3 scripts/views_compare.py timing $(VIEWS_BAD_DIR) func_SS > $(VIEWS_BAD_DIR)/compare.log \
	    || status=$$?; cat $(VIEWS_BAD_DIR)/compare.log; \
	test $$status -eq 1 && grep -q "^FAIL func SS setup bus_out:" $(VIEWS_BAD_DIR)/compare.log \
	    && echo "views-timing-bad: the comparison failed as it must"

# ------------------------------------------------------------------------------
# Port budgets of the timing views
# ------------------------------------------------------------------------------
# Each timing view stands as one cell in a wrapper with the specification's
# budgets, setup at SS and hold at FF, and the worst slack of each interface
# must agree with the flat block's within 5 ps. The shift views are held to
# the flat block with scan_en free, as they were written.
VIEWS_MODEL_DIR = $(VIEWS_DIR)/model

# $(call views_model,MODE,CORNER,LIBERTY,FIGURES[,GRADE]), GRADE 1600_ for the 1.6 GHz grade
views_model = VIEWS_LIBERTY=$(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(2)_nldm_220122.lib.gz VIEWS_MODEL=$(3) \
    VIEWS_MODE=$(1) VIEWS_WRAPPER_DIR=$(dir $(4)) VIEWS_SDC=$(VIEWS_DIR)/launceston_$(5)$(1)_$(2).sdc VIEWS_FIGURES=$(4) \
    $(views_sta) scripts/views_timing.tcl > $(4:.txt=.log) 2>&1 || { tail -20 $(4:.txt=.log); exit 1; }

$(VIEWS_MODEL_DIR)/func_%/figures.txt: $(VIEWS_DIR)/launceston_%.lib $(VIEWS_DIR)/launceston_func_%.sdc \
    scripts/views_timing.tcl
	@mkdir -p $(dir $@)
	$(call views_model,func,$*,$<,$@)

$(VIEWS_MODEL_DIR)/1600_func_%/figures.txt: $(VIEWS_DIR)/launceston_%.lib $(VIEWS_DIR)/launceston_1600_func_%.sdc \
    scripts/views_timing.tcl
	@mkdir -p $(dir $@)
	$(call views_model,func,$*,$<,$@,1600_)

$(VIEWS_MODEL_DIR)/shift_%/figures.txt: $(VIEWS_DIR)/launceston_shift_%.lib $(VIEWS_DIR)/launceston_shift_%.sdc \
    scripts/views_timing.tcl
	@mkdir -p $(dir $@)
	$(call views_model,shift,$*,$<,$@)

# The flat block in shift mode with scan_en free
$(VIEWS_TIMING_DIR)/scan_%_free.txt: $(VIEWS_DIR)/launceston.v $(VIEWS_DIR)/launceston.spef $(SHIFT_SDC) \
    scripts/views_timing.tcl scripts/shift_gates.tcl
	@mkdir -p $(dir $@)
	$(call views_flat,shift_$*) VIEWS_SDC=$(SHIFT_SDC) VIEWS_SCAN_ENABLE=free VIEWS_FIGURES=$@.part \
	    $(views_openroad) scripts/views_timing.tcl > $(VIEWS_TIMING_DIR)/scan_$*_free.log 2>&1 \
	    || { tail -20 $(VIEWS_TIMING_DIR)/scan_$*_free.log; exit 1; }
	mv $@.part $@

VIEWS_MODEL_FIGURES = $(foreach mode,func shift,$(foreach corner,SS FF,$(VIEWS_MODEL_DIR)/$(mode)_$(corner)/figures.txt)) \
    $(VIEWS_TIMING_DIR)/func_SS_project.txt $(VIEWS_TIMING_DIR)/func_FF_project.txt \
    $(VIEWS_TIMING_DIR)/scan_SS_free.txt $(VIEWS_TIMING_DIR)/scan_FF_free.txt \
    $(foreach corner,SS FF,$(VIEWS_MODEL_DIR)/1600_func_$(corner)/figures.txt $(VIEWS_TIMING_DIR)/1600_func_$(corner)_project.txt)

# A failed interface stays open where signoff/pending lists it as
# views_model.INTERFACE_CHECK.
views_model_compare = status=0; \
    python3 scripts/views_compare.py model --mode func \
        $(VIEWS_MODEL_DIR)/func_SS/figures.txt $(VIEWS_TIMING_DIR)/func_SS_project.txt \
        $(VIEWS_MODEL_DIR)/func_FF/figures.txt $(VIEWS_TIMING_DIR)/func_FF_project.txt || status=$$((status | $$?)); \
    python3 scripts/views_compare.py model --mode 1600_func \
        $(VIEWS_MODEL_DIR)/1600_func_SS/figures.txt $(VIEWS_TIMING_DIR)/1600_func_SS_project.txt \
        $(VIEWS_MODEL_DIR)/1600_func_FF/figures.txt $(VIEWS_TIMING_DIR)/1600_func_FF_project.txt || status=$$((status | $$?)); \
    python3 scripts/views_compare.py model --mode shift --interfaces scan_in,scan_enable,scan_out \
        $(VIEWS_MODEL_DIR)/shift_SS/figures.txt $(VIEWS_TIMING_DIR)/scan_SS_free.txt \
        $(VIEWS_MODEL_DIR)/shift_FF/figures.txt $(VIEWS_TIMING_DIR)/scan_FF_free.txt || status=$$((status | $$?)); \
    exit $$status

views-model:
	$(MAKE) --no-print-directory -j $(THREADS) $(VIEWS_MODEL_FIGURES)
	@$(call judged,views_model,bash -c '$(views_model_compare)')

# The comparison must fail when the SS view stands in for the FF view.
views-model-bad: $(VIEWS_MODEL_DIR)/func_SS/figures.txt $(VIEWS_TIMING_DIR)/func_SS_project.txt \
    $(VIEWS_TIMING_DIR)/func_FF_project.txt
	rm -rf $(VIEWS_MODEL_DIR)/bad
	mkdir -p $(VIEWS_MODEL_DIR)/bad
	$(call views_model,func,FF,$(VIEWS_DIR)/launceston_SS.lib,$(VIEWS_MODEL_DIR)/bad/figures.txt)
	status=0; python3 scripts/views_compare.py model $(VIEWS_MODEL_DIR)/func_SS/figures.txt \
	    $(VIEWS_TIMING_DIR)/func_SS_project.txt $(VIEWS_MODEL_DIR)/bad/figures.txt \
	    $(VIEWS_TIMING_DIR)/func_FF_project.txt > $(VIEWS_MODEL_DIR)/bad/compare.log || status=$$?; \
	cat $(VIEWS_MODEL_DIR)/bad/compare.log; \
	test $$status -eq 1 && grep -q "^FAIL .* hold:" $(VIEWS_MODEL_DIR)/bad/compare.log \
	    && echo "views-model-bad: the comparison failed as it must"

.PHONY: views views-release views-timing views-timing-bad views-model views-model-bad

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# One sign-off runs at a time, each --only run in a folder of its own.
SIGNOFF_CONFIG_1600 := signoff/launceston_1600.toml

check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-function

check-function-1600:
	signoff run $(SIGNOFF_CONFIG_1600) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out build/signoff-function-1600

early:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out build/signoff-early || status=1; \
	signoff run $(SIGNOFF_CONFIG_1600) --early $(PLACED_DEF) -j $(THREADS) --out build/signoff-early-1600 || status=1; \
	exit $$status

# The whole run reads the files that [files] names, the routed layout after
# the ECO and its GDS. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-whole:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-whole-1600:
	signoff run $(SIGNOFF_CONFIG_1600) -j $(THREADS) $(SIGNOFF_FLAGS)

# $(call run_steps,STEPS): every step runs, so that one run shows all that
# fails, and the last line counts them.
run_steps = passed=0; failed=0; \
    for step in $(1); do \
        echo "=== $$step"; \
        start=$$(date +%s); \
        if $(MAKE) --no-print-directory $$step; then \
            passed=$$((passed + 1)); verdict=passed; \
        else \
            failed=$$((failed + 1)); verdict=FAILED; \
        fi; \
        echo "=== $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
    done; \
    echo "$$passed passed, $$failed failed"; \
    test $$failed -eq 0

# Own checks of the targets that sign-off does not measure
-include scripts/checks.mk

# Pins of the abstract against release 1.2's
-include scripts/pins.mk

# Flat hold inside a small top
-include scripts/top_hold.mk

# Proofs that stand beside the testbench
-include tests/formal/formal.mk

PROJECT_CHECKS := $(OWN_CHECKS)

# Everything from the RTL to the GDS, the ECO included, then the whole
# sign-off run and the project's own checks. Outside CI.
SIGNOFF_STEPS := synth layout views signoff-whole signoff-whole-1600 views-timing views-model top-hold check-floorplan \
    check-floorplan-final check-flow flow-timing equiv-final bench-random-start class-paths $(PROJECT_CHECKS)

# The hand-off views are held to the whole run's own report.
signoff: export VIEWS_SIGNOFF_REPORT = build/signoff/launceston/report.json
signoff: export VIEWS_SIGNOFF_REPORT_1600 = build/signoff/launceston_1600/report.json
signoff:
	@$(call run_steps,$(SIGNOFF_STEPS))

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
PROOF_STEPS := proof-centre-valid proof-centre-valid-bad proof-cross-valid proof-cross-valid-bad proof-white-reset \
    proof-white-reset-bad

CI_STEPS := check-function check-function-1600 cases cases-bad bench-random-start $(PROOF_STEPS) synth layout check-flow check-flow-bad equiv-final early \
    check-floorplan check-floorplan-final views $(PROJECT_CHECKS)

ci:
	@$(call run_steps,$(CI_STEPS))

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) build/signoff build/signoff-function build/signoff-early \
	    $(REPORT_DIR) $(BAD_REPORT_DIR) $(VIEWS_DIR) build/signoff-function-1600 $(CASES_DIR) $(CASES_BAD)

.PHONY: cases cases-write cases-bad bench bench-random-start bench-faults synth-timing place layout check-floorplan equiv-placed equiv-final report-layout detour-report net-report port-timing flow-timing flow-timing-bad \
    check-flow check-flow-bad feed-points views check-function check-function-1600 early signoff-whole signoff-whole-1600 \
    signoff ci clean
