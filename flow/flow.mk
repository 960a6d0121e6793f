# ==============================================================================
# flow.mk
# Layout stages of the launceston block, floorplan to GDS
# ==============================================================================
#
# Included by the top Makefile, which gives SYNTH_NETLIST, FUNC_SDC,
# SHIFT_SDC, THREADS and stamped. Each stage saves its database, and runs
# again only when the content of its inputs has changed.

include tools/pnr.mk

PNR_DIR      := build/pnr
PNR_REPORTS  := $(PNR_DIR)/reports
PNR_NETLIST  ?= $(SYNTH_NETLIST)
PNR_SDC      ?= $(FUNC_SDC)
OPENROAD     ?= openroad

FLOW_COMMON  := flow/settings.tcl flow/setup.tcl flow/clock_skew.tcl tools/pnr.mk flow/flow.mk $(wildcard $(LAYOUT_HOOKS)/*.tcl)

layout_environment = FLOW_THREADS=$(PNR_THREADS) FLOW_HOOKS=$(LAYOUT_HOOKS) \
    FLOW_NETLIST=$(PNR_NETLIST) FLOW_SDC="$(PNR_SDC)" FLOW_RESULTS=$(PNR_DIR) FLOW_REPORTS=$(PNR_REPORTS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
FLOORPLAN_INPUTS = $(PNR_NETLIST) $(PNR_SDC) $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl

floorplan:
	@$(call stamped,$(PNR_DIR)/1_floorplan.sha256,$(FLOORPLAN_INPUTS),$(PNR_DIR)/1_floorplan.odb,$(MAKE) --no-print-directory floorplan-run)

floorplan-run:
	mkdir -p $(PNR_REPORTS)
	$(layout_environment) $(call layout_run,flow/floorplan.tcl,$(PNR_REPORTS)/1_floorplan.log)

# ------------------------------------------------------------------------------
# Scan flops, first placement and chains
# ------------------------------------------------------------------------------
SCAN_INPUTS = $(PNR_DIR)/1_floorplan.sha256 $(FLOW_COMMON) flow/scan.tcl flow/regions.tcl flow/chains.tcl

flow-scan: floorplan
	@$(call stamped,$(PNR_DIR)/2_scan.sha256,$(SCAN_INPUTS),$(PNR_DIR)/2_scan.odb,$(MAKE) --no-print-directory scan-run)

scan-run:
	$(layout_environment) FLOW_DB_IN=$(PNR_DIR)/1_floorplan.odb \
	    $(call layout_run,flow/scan.tcl,$(PNR_REPORTS)/2_scan.log)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
PLACE_INPUTS = $(PNR_DIR)/2_scan.sha256 $(FLOW_COMMON) flow/place.tcl flow/regions.tcl flow/chains.tcl

flow-place: flow-scan
	@$(call stamped,$(PNR_DIR)/3_place.sha256,$(PLACE_INPUTS),$(PNR_DIR)/3_place.odb,$(MAKE) --no-print-directory place-run)

place-run:
	$(layout_environment) FLOW_DB_IN=$(PNR_DIR)/2_scan.odb \
	    $(call layout_run,flow/place.tcl,$(PNR_REPORTS)/3_place.log)
	grep -h "^worst slack\|^tns" $(PNR_REPORTS)/3_place.log

.PHONY: floorplan floorplan-run flow-scan scan-run flow-place place-run

# ------------------------------------------------------------------------------
# Clock tree and timing repair
# ------------------------------------------------------------------------------
# From the clock tree on, both corners and both modes are timed together.
LATE_COMMON  := flow/reports.tcl flow/path_classes.tcl flow/hold_mend.tcl $(SHIFT_SDC)

late_environment = FLOW_CORNERS="slow fast" FLOW_MODES="func $(FUNC_SDC) shift $(SHIFT_SDC)"

CTS_INPUTS = $(PNR_DIR)/3_place.sha256 $(FLOW_COMMON) $(LATE_COMMON) flow/cts.tcl flow/chains.tcl

cts: place
	@$(call stamped,$(PNR_DIR)/4_cts.sha256,$(CTS_INPUTS),$(PNR_DIR)/4_cts.odb,$(MAKE) --no-print-directory cts-run)

cts-run:
	$(layout_environment) $(late_environment) FLOW_DB_IN=$(PNR_DIR)/3_place.odb \
	    $(call layout_run,flow/cts.tcl,$(PNR_REPORTS)/4_cts.log)
	sed -n '/^==== clock tree figures/,/^Design area/p' $(PNR_REPORTS)/4_cts.log

.PHONY: cts cts-run

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
GLOBAL_ROUTE_INPUTS = $(PNR_DIR)/4_cts.sha256 $(FLOW_COMMON) $(LATE_COMMON) flow/global_route.tcl flow/threshold.tcl

global-route: cts
	@$(call stamped,$(PNR_DIR)/5_1_global_route.sha256,$(GLOBAL_ROUTE_INPUTS),$(PNR_DIR)/5_1_global_route.odb,$(MAKE) --no-print-directory global-route-run)

global-route-run:
	$(layout_environment) $(late_environment) FLOW_DB_IN=$(PNR_DIR)/4_cts.odb \
	    $(call layout_run,flow/global_route.tcl,$(PNR_REPORTS)/5_1_global_route.log)
	sed -n '/^==== global route figures/,/^Design area/p' $(PNR_REPORTS)/5_1_global_route.log

.PHONY: global-route global-route-run

# ------------------------------------------------------------------------------
# Detailed route, fill and the routed views
# ------------------------------------------------------------------------------
ROUTE_INPUTS = $(PNR_DIR)/5_1_global_route.sha256 $(FLOW_COMMON) $(LATE_COMMON) flow/route.tcl flow/extract.tcl

route: global-route
	@$(call stamped,$(PNR_DIR)/5_route.sha256,$(ROUTE_INPUTS),$(PNR_DIR)/5_route.odb,$(MAKE) --no-print-directory route-run)

route-run:
	$(layout_environment) $(late_environment) FLOW_DB_IN=$(PNR_DIR)/5_1_global_route.odb \
	    $(call layout_run,flow/route.tcl,$(PNR_REPORTS)/5_route.log)
	grep -h "^router violations\|^wiring faults" $(PNR_REPORTS)/5_route.log
	sed -n '/^==== route figures/,/^Design area/p' $(PNR_REPORTS)/5_route.log

.PHONY: route route-run

# ------------------------------------------------------------------------------
# ECO on the routed design
# ------------------------------------------------------------------------------
# The ECO's last round times the routed design on the extraction that
# sign-off runs.
ECO_INPUTS = $(PNR_DIR)/5_route.sha256 $(FLOW_COMMON) $(LATE_COMMON) flow/eco.tcl flow/extract.tcl \
    flow/rc_extract.tcl

eco: route
	@$(call stamped,$(PNR_DIR)/6_final.sha256,$(ECO_INPUTS),$(PNR_DIR)/6_final.odb,$(MAKE) --no-print-directory eco-run)

eco-run:
	$(layout_environment) $(late_environment) FLOW_DB_IN=$(PNR_DIR)/5_route.odb \
	    FLOW_ROUTED_SPEF=$(PNR_DIR)/launceston.routed.spef FLOW_EXTRACTOR=$(OPENROAD) \
	    $(call layout_run,flow/eco.tcl,$(PNR_REPORTS)/6_eco.log)
	grep -h "^ECO\|^router violations" $(PNR_REPORTS)/6_eco.log
	sed -n '/^==== eco figures/,/^Design area/p' $(PNR_REPORTS)/6_eco.log

.PHONY: eco eco-run

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
GDS_INPUTS = $(PNR_DIR)/6_final.sha256 $(GDS_SCRIPT)

gds: eco
	@$(call stamped,$(PNR_DIR)/7_gds.sha256,$(GDS_INPUTS),$(PNR_DIR)/launceston.gds,$(MAKE) --no-print-directory gds-run)

gds-run:
	FLOW_HOME=$(FLOW_HOME) FLOW_DB_IN=$(PNR_DIR)/6_final.odb FLOW_GDS=$(PNR_DIR)/launceston.gds \
	    $(call layout_run,$(GDS_SCRIPT),$(PNR_REPORTS)/7_gds.log)

.PHONY: gds gds-run

# ------------------------------------------------------------------------------
# Drop estimate of the grid
# ------------------------------------------------------------------------------
ir-estimate:
	$(layout_environment) FLOW_CORNER=TT FLOW_DB_IN=$(PNR_DIR)/3_place.odb \
	    $(call layout_run,flow/ir_estimate.tcl,$(PNR_REPORTS)/ir_estimate.log)
	grep -h "^Net\|Percentage drop\|Total power" $(PNR_REPORTS)/ir_estimate.log

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------
check_environment = CHECK_SETTINGS=flow/settings.tcl CHECK_PIN_ORDER=$(PNR_DIR)/pd_pin_order.csv \
    CHECK_START_DEF=$(PNR_DIR)/2_scan.def

# A failed item stays open where signoff/pending lists it as
# check_floorplan.ITEM (check_floorplan_final.ITEM for the final layout).
flow-check-floorplan:
	@$(call judged,check_floorplan,$(check_environment) CHECK_DEF=$(PNR_DIR)/launceston.placed.def \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl)

# The same targets held on the final layout, after repair, the tree and the
# ECO stage
check-floorplan-final:
	@$(call judged,check_floorplan_final,$(check_environment) CHECK_DEF=$(PNR_DIR)/launceston.final.def \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl)

# The check must fail on a layout with a north-row macro unflipped, pd_in[0]
# moved to the top of the west edge and a cell of the input port moved into
# the stage 1 strip, and on settings that ask for 15 chains.
BAD_DIR := $(PNR_DIR)/bad

check-floorplan-bad:
	mkdir -p $(BAD_DIR)
	awk '!macro && /fakeram7_256x256 \+ FIXED .*\) (FS|S) \+ HALO/ { sub(/\) (FS|S) \+ HALO/, ") N + HALO"); macro = 1 } \
	    /^    - pd_in\[0\] / { pin = 1 } \
	    pin && /\+ FIXED/ { sub(/\( [0-9]+ [0-9]+ \)/, "( 35 189000 )"); pin = 0 } \
	    !cell && /^    - input_port\..* \+ PLACED/ { sub(/\( [0-9]+ [0-9]+ \)/, "( 38016 100440 )"); cell = 1 } { print }' \
	    $(PNR_DIR)/launceston.placed.def > $(BAD_DIR)/launceston.placed.def
	sed 's/^set scan_chain_count .*/set scan_chain_count 15/' flow/settings.tcl > $(BAD_DIR)/settings.tcl
	status=0; $(check_environment) CHECK_SETTINGS=$(BAD_DIR)/settings.tcl CHECK_DEF=$(BAD_DIR)/launceston.placed.def \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BAD_DIR)/check.log 2>&1 || status=$$?; \
	grep "^FAIL" $(BAD_DIR)/check.log; \
	test $$status -eq 1 && grep -q "^FAIL macro_orientation" $(BAD_DIR)/check.log \
	    && grep -q "^FAIL pin_order" $(BAD_DIR)/check.log && grep -q "^FAIL scan_chains" $(BAD_DIR)/check.log \
	    && grep -q "^FAIL bus_strips" $(BAD_DIR)/check.log \
	    && echo "check-floorplan-bad: the check failed as it must"

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------
# The picture is drawn with KLayout's Python module, which comes with the
# interpreter that PYTHON_EXE names.
IMAGE_PYTHON ?= $(or $(PYTHON_EXE),python3)
IMAGE_LEFS   := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef

layout-image:
	@test -f $(PNR_DIR)/launceston.final.def || { echo "layout-image: $(PNR_DIR)/launceston.final.def is missing"; exit 1; }
	$(IMAGE_PYTHON) scripts/layout_picture.py --def $(PNR_DIR)/launceston.final.def \
	    --lef $(IMAGE_LEFS) --out doc/images/layout.png

.PHONY: ir-estimate flow-check-floorplan check-floorplan-final check-floorplan-bad layout-image
