# ==============================================================================
# pnr.mk
# Layout commands of the build
# ==============================================================================
#
# laypnr runs every layout stage from the scripts in flow/. Included by
# flow/flow.mk, which gives the stage script, its log and its environment.

LAYPNR      ?= laypnr
PNR_THREADS ?= 8

# $(call layout_run,SCRIPT,LOG)
layout_run = $(LAYPNR) -exit -no_init -no_splash -threads $(PNR_THREADS) $(1) > $(2) 2>&1 \
    || { tail -30 $(2); exit 1; }

# Tool-only steps that the stage scripts source by name
LAYOUT_HOOKS := tools/hooks

# Stream-out of the final layout, by laypnr's own write_gds
GDS_SCRIPT := tools/write_gds.tcl
