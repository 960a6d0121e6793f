# ==============================================================================
# pins.mk
# Pins of the abstract against release 1.2
# ==============================================================================
#
# Included by the top Makefile after scripts/checks.mk, whose judged and
# failed_as_planned macros, CHECKS_DIR and OWN_CHECKS it uses.

PINS_LEF            ?= build/views/launceston.lef
PINS_ORDER          ?= build/views/launceston_pd_pin_order.csv
PINS_CONTRACT_LEF   := views/release_1_2/launceston.lef
PINS_CONTRACT_ORDER := views/release_1_2/launceston_pd_pin_order.csv

pins_check = python3 scripts/check_pins.py --contract-lef $(PINS_CONTRACT_LEF) \
    --contract-order $(PINS_CONTRACT_ORDER)

check-pins:
	@$(call judged,check_pins,$(pins_check) --lef $(PINS_LEF) --order $(PINS_ORDER))

OWN_CHECKS += check-pins

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------
# pd_in[0] moves one M6 track north, pd_out[0] goes to M4, and rows pd_in[5]
# and pd_in[6] of the pin order swap. The faults go into copies of the built
# views, or of release 1.2's own where the views are not built, so that the
# target runs before the layout.
PINS_BAD_DIR := $(CHECKS_DIR)/pins_bad

check-pins-bad:
	@rm -rf $(PINS_BAD_DIR); mkdir -p $(PINS_BAD_DIR)
	@lef=$(PINS_LEF); test -f $$lef || lef=$(PINS_CONTRACT_LEF); \
	order=$(PINS_ORDER); test -f $$order || order=$(PINS_CONTRACT_ORDER); \
	echo "check-pins-bad: faults planted in copies of $$lef and $$order"; \
	awk '$$1 == "PIN" { pin = $$2 } \
	    pin == "pd_in[0]" && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + 0.064); $$5 = sprintf("%.3f", $$5 + 0.064) } \
	    pin == "pd_out[0]" && $$1 == "LAYER" { $$2 = "M4" } \
	    { print }' $$lef > $(PINS_BAD_DIR)/launceston.lef; \
	awk -F, '$$1 == "pd_in" && $$2 == 5 { held = $$0; next } { print } \
	    $$1 == "pd_in" && $$2 == 6 { print held }' $$order > $(PINS_BAD_DIR)/launceston_pd_pin_order.csv; \
	test "$$(diff $$lef $(PINS_BAD_DIR)/launceston.lef | grep -c '^>')" -eq 2 \
	    || { echo "check-pins-bad: the LEF copy does not differ in two lines"; exit 1; }; \
	test "$$(diff $$order $(PINS_BAD_DIR)/launceston_pd_pin_order.csv | grep -c '^>')" -eq 1 \
	    || { echo "check-pins-bad: the pin order copy does not differ by one moved row"; exit 1; }
	@status=0; $(pins_check) --lef $(PINS_BAD_DIR)/launceston.lef \
	    --order $(PINS_BAD_DIR)/launceston_pd_pin_order.csv > $(PINS_BAD_DIR)/check_pins.log 2>&1 || status=$$?; \
	$(call failed_as_planned,check-pins-bad,$(PINS_BAD_DIR)/check_pins.log,$$status, \
	    pin_shape pin_layer pin_order)

.PHONY: check-pins check-pins-bad
