# ==============================================================================
# eco.mk
# Release 1.2 white-level ECO on the routed 1.1 database
# ==============================================================================

ECO_DIR       := build/eco
ECO_RTL_DIR   := $(ECO_DIR)/rtl
ECO_MODEL_DIR := $(ECO_DIR)/model
ECO_CONFIG    := signoff/launceston_eco.toml

-include eco/cases.mk
-include eco/function.mk
-include eco/layout.mk
