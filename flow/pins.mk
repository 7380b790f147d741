# Pins, die outline and feed points against the part's table
# The neighbour partition and the chip floorplan keep release 1.2's pins,
# so the final layout of the released part must match its table. The
# four-lane part keeps the pins of its own plan, whose table was taken from
# a final layout of that part (the table's header names it). PINS_DEF names
# another DEF, which is then taken as it is.
.PHONY: check-pins check-pins-test pin-table
PIN_TABLE     = flow/release12_pins.tsv
PIN_REFERENCE = release 1.2
ifeq ($(PART),l4)
PIN_TABLE     = flow/l4_pins.tsv
PIN_REFERENCE = the four-lane plan
endif

# Feed points of the part, from the FEED_FILE setting of its layout
FEED_POINTS = $(subst $$(FLOW_DIR),flow,$(call flow_setting,FEED_FILE))

PINS_DEF  ?= $(RESULTS)/6_final.def
PINS_TEST  = $(abspath $(BUILD)/pins_test)
CHECK_PINS = $(PYTHON_EXE) flow/check_pins.py --reference '$(PIN_REFERENCE)' $(PIN_TABLE)
SPOIL_PINS = $(PYTHON_EXE) tests/cases/pins/spoil.py

check-pins: $(if $(filter $(RESULTS)/6_final.def,$(PINS_DEF)),$(STAMPS)/final)
	$(CHECK_PINS) $(PINS_DEF) $(FEED_POINTS)

# The check must fail on a bin pin one M4 track off, on two register port
# pins swapped and on a VDD feed point one M6 track off
check-pins-test: $(if $(filter $(RESULTS)/6_final.def,$(PINS_DEF)),$(STAMPS)/final)
	@rm -rf $(PINS_TEST) && mkdir -p $(PINS_TEST)
	$(SPOIL_PINS) move $(PINS_DEF) $(PINS_TEST)/moved_pin.def 'bin_in_data[100]' 0 48
	$(SPOIL_PINS) swap $(PINS_DEF) $(PINS_TEST)/swapped_pins.def 'csr_addr[0]' 'csr_addr[1]'
	$(SPOIL_PINS) feed $(FEED_POINTS) $(PINS_TEST)/moved_feed.toml VDD 0 0 0.064
	@for case in "moved_pin $(PINS_TEST)/moved_pin.def $(FEED_POINTS) pin_shapes" \
	  "swapped_pins $(PINS_TEST)/swapped_pins.def $(FEED_POINTS) pin_order" \
	  "moved_feed $(PINS_DEF) $(PINS_TEST)/moved_feed.toml feed_points"; do \
	  set -- $$case; \
	  if $(CHECK_PINS) $$2 $$3 > $(PINS_TEST)/$$1.log 2>&1; then \
	    echo "check-pins-test: the check passed $$1"; exit 1; fi; \
	  grep -q "^FAIL  $$4 " $(PINS_TEST)/$$1.log || \
	    { echo "check-pins-test: $$4 did not fail on $$1"; cat $(PINS_TEST)/$$1.log; exit 1; }; \
	  grep "^FAIL  $$4 " $(PINS_TEST)/$$1.log; \
	done; echo "check-pins-test: the check fails on a moved pin, swapped pins and a moved feed point, as it must"

# Table of a released layout, for instance
#   make pin-table PIN_TABLE_DEF=<release build>/flow/results/asap7/neston_iqc/eco/6_final.def
# PIN_TABLE_NOTE says in the table's header which layout it was taken from.
pin-table:
	@test -n "$(PIN_TABLE_DEF)" || { echo "pin-table: name the final DEF with PIN_TABLE_DEF=..."; exit 1; }
	$(PYTHON_EXE) flow/pin_table.py $(PIN_TABLE_DEF) $(FEED_POINTS) $(PIN_TABLE) $(if $(PIN_TABLE_NOTE),--note '$(PIN_TABLE_NOTE)')
