# ==============================================================================
# Makefile
# Build, checks and sign-off of launceston
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
THREADS     ?= 4
PNR_THREADS ?= $(THREADS)

# Kit and flow scripts, where the environment does not name them
export FLOW_HOME ?= /opt/orfs/flow

RTL_FILES      := $(sort $(wildcard rtl/*.v))
FUNC_SDC       := constraints/launceston_func.sdc
SHIFT_SDC      := constraints/launceston_shift.sdc
SIGNOFF_CONFIG := signoff/launceston.toml
PLACED_DEF     ?= build/pnr/launceston.placed.def
PLACED_NETLIST ?= build/pnr/launceston.placed.v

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
cases:
	python3 model/gen_cases.py

bench:
	tb/run_bench.sh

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

check-floorplan:
	@test -f flow/flow.mk || { echo "check-floorplan: the flow's make include flow/flow.mk is missing"; exit 1; }
	$(MAKE) --no-print-directory flow-check-floorplan

# Equivalence of the last netlist of the flow with the RTL
equiv-placed:
	$(MAKE) --no-print-directory equiv EQUIV_NAME=placed EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_SCAN=1

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# One sign-off runs at a time, each --only run in a folder of its own.
check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff-function

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out build/signoff-early

signoff: synth place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Every step runs, so that one landing shows all that fails.
CI_STEPS := check-function synth place early equiv-placed check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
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

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) build/signoff build/signoff-function build/signoff-early

.PHONY: cases bench synth-timing place check-floorplan equiv-placed check-function early signoff ci clean
