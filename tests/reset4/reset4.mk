# Both resets at their minimum length on the routed netlist, in four states
# The netlist and cell models come from tests/scan/scan.mk.

ifndef GATE_NETLIST
$(error tests/scan/scan.mk must be included before tests/reset4/reset4.mk)
endif

RESET4_DIR      ?= $(BUILD)/reset4
RESET4_REGISTER ?= u_reorder.look_valid

# Reset sequence on a netlist ($(1)), logged as $(2)
reset4_simulate = mkdir -p $(RESET4_DIR) && cat $(GATE_MODELS) > $(RESET4_DIR)/$(2).f && \
	printf '%s\n' $(1) tests/reset4/reset4_tb.sv >> $(RESET4_DIR)/$(2).f && \
	$(call simulate_gates,$(RESET4_DIR)/$(2).f,reset4_tb,BLOCK_TOP=$(DESIGN)) > $(RESET4_DIR)/$(2).log 2>&1

.PHONY: reset4 reset4-cut

reset4: $(GATE_NETLIST) $(GATE_MODELS)
	@$(call reset4_simulate,$(GATE_NETLIST),reset4); status=$$?; \
	cat $(RESET4_DIR)/reset4.log; \
	if [ $$status -eq 0 ] && grep -q '^RESET PASS' $(RESET4_DIR)/reset4.log; then \
	  echo "reset4: pass"; \
	else \
	  echo "reset4: FAIL, see $(RESET4_DIR)/reset4.log"; exit 1; \
	fi

# Register without reset
# The copy loses the reset term in the D logic of one register, which must
# then fail the check.
reset4-cut: $(GATE_NETLIST) $(GATE_MODELS)
	@mkdir -p $(RESET4_DIR)
	@$(PYTHON_EXE) tests/reset4/reset_cut.py $(GATE_NETLIST) --models $$(cat $(GATE_MODELS)) \
	  --register $(RESET4_REGISTER) --out $(RESET4_DIR)/cut.v
	@$(call reset4_simulate,$(RESET4_DIR)/cut.v,cut); status=$$?; \
	cat $(RESET4_DIR)/cut.log; \
	if [ $$status -ne 0 ] && grep -q 'RESET FAIL' $(RESET4_DIR)/cut.log; then \
	  echo "reset4-cut: pass, the copy without the reset of $(RESET4_REGISTER) fails"; \
	else \
	  echo "reset4-cut: FAIL, see $(RESET4_DIR)/cut.log"; exit 1; \
	fi
