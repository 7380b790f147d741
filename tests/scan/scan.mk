# Scan shift through every chain of the routed netlist

# Netlist
# The final stage's netlist is taken when there is one, else the netlist is
# written from the routed database.
GATE_DIR      ?= $(BUILD)/gates
GATE_NETLIST   = $(GATE_DIR)/$(DESIGN).v
ROUTED_DB      = $(RESULTS)/5_route.odb
FINAL_NETLIST  = $(RESULTS)/6_final.v

ifneq ($(wildcard $(FINAL_NETLIST)),)
$(GATE_NETLIST): $(FINAL_NETLIST)
	@mkdir -p $(GATE_DIR)
	cp $< $@
else
$(GATE_NETLIST): $(ROUTED_DB) tests/scan/write_netlist.tcl
	@mkdir -p $(GATE_DIR)
	NETLIST_DB=$(abspath $(ROUTED_DB)) NETLIST_OUT=$(abspath $@).part \
	  $(LAYOUT_RUN) tests/scan/write_netlist.tcl > $(GATE_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(GATE_DIR)/write_netlist.log; exit 1; }
	mv $@.part $@
endif

# Cell models
# The kit has models of its RVT cells only. The LVT and SLVT cells of the
# netlist do the same, so the models are copied with the names changed. The
# flow's dff.v is left out because it defines the flops again.
STDCELL_MODELS = $(KIT_PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS   = tb/models/fakeregfile_32x46.v tb/models/fakeregfile_64x64.v
GATE_MODELS    = $(GATE_DIR)/models.f

$(GATE_MODELS): tests/scan/scan.mk $(MACRO_MODELS)
	@rm -rf $(GATE_DIR)/models && mkdir -p $(GATE_DIR)/models
	@for file in $(STDCELL_MODELS)/asap7sc7p5t_*.v $(STDCELL_MODELS)/empty.v; do \
	  for vt in L SL; do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $$file > $(GATE_DIR)/models/$$(basename $$file .v)_$$vt.v || exit 1; \
	  done; \
	done
	@printf '%s\n' $(GATE_DIR)/models/*.v $(MACRO_MODELS) > $@

# Chains
SCAN_DIR       ?= $(BUILD)/scan
SCAN_CUT_CHAIN ?= 7
SCAN_TRACE      = $(PYTHON_EXE) tests/scan/scan_chains.py

$(SCAN_DIR)/scan_chains.sv: $(GATE_NETLIST) $(GATE_MODELS) tests/scan/scan_chains.py tests/scan/netlist.py
	@mkdir -p $(SCAN_DIR)
	$(SCAN_TRACE) $(GATE_NETLIST) --models $$(cat $(GATE_MODELS)) --package $@ --listing $(SCAN_DIR)/chains.txt

# Shift on a netlist ($(1)) with the chains traced above, logged as $(2).
# The benches take the part's top by name from BLOCK_TOP.
scan_simulate = cat $(GATE_MODELS) > $(SCAN_DIR)/$(2).f && \
	printf '%s\n' $(1) $(SCAN_DIR)/scan_chains.sv tests/scan/scan_tb.sv >> $(SCAN_DIR)/$(2).f && \
	$(call simulate_gates,$(SCAN_DIR)/$(2).f,scan_tb,BLOCK_TOP=$(DESIGN)) > $(SCAN_DIR)/$(2).log 2>&1

.PHONY: scan scan-cut

scan: $(SCAN_DIR)/scan_chains.sv
	@$(call scan_simulate,$(GATE_NETLIST),scan); status=$$?; \
	cat $(SCAN_DIR)/scan.log; \
	if [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/scan.log; then \
	  echo "scan: pass"; \
	else \
	  echo "scan: FAIL, see $(SCAN_DIR)/scan.log"; exit 1; \
	fi

# Cut chain
# A copy with one chain cut must fail the trace, and its shift, judged by
# the intact netlist's chains, must fail on that chain and no other.
scan-cut: $(SCAN_DIR)/scan_chains.sv
	@$(SCAN_TRACE) $(GATE_NETLIST) --models $$(cat $(GATE_MODELS)) --cut $(SCAN_CUT_CHAIN) --out $(SCAN_DIR)/cut.v
	@if $(SCAN_TRACE) $(SCAN_DIR)/cut.v --models $$(cat $(GATE_MODELS)) > $(SCAN_DIR)/cut_trace.log 2>&1; then \
	  echo "scan-cut: FAIL, the trace passes the cut copy"; exit 1; \
	fi; \
	grep FAIL $(SCAN_DIR)/cut_trace.log
	@$(call scan_simulate,$(SCAN_DIR)/cut.v,cut); status=$$?; \
	cat $(SCAN_DIR)/cut.log; \
	failed=$$(grep -c '^chain .*: FAIL' $(SCAN_DIR)/cut.log); \
	if [ $$status -ne 0 ] && [ "$$failed" = 1 ] && grep -q '^chain *$(SCAN_CUT_CHAIN): FAIL' $(SCAN_DIR)/cut.log; then \
	  echo "scan-cut: pass, the shift fails on chain $(SCAN_CUT_CHAIN) alone"; \
	else \
	  echo "scan-cut: FAIL, see $(SCAN_DIR)/cut.log"; exit 1; \
	fi
