# Long runs of the ECO's patched bench in Poppy (the wrap runs in CI)

ECO_SIM_DIR = $(ECO_DIR)/sim

.PHONY: eco-wrap

# The update count's wrap: 65,538 one-block windows back to back, about
# 2.1 million core_clk cycles. The run has no reference behind it, so it
# judges its exact counts itself.
eco-wrap: SIM_INC = $(ECO_SRC)/tb
eco-wrap: eco-src
	@mkdir -p $(ECO_SIM_DIR)
	@printf '%s\n' $(sort $(wildcard $(ECO_SRC)/rtl/*.v)) $(sort $(wildcard $(ECO_SRC)/tb/models/*.v)) \
	  $(ECO_SRC)/tb/iqc_reference.sv $(ECO_SRC)/tb/neston_iqc_tb.sv > $(ECO_SIM_DIR)/count_wrap.f
	@log=$(ECO_SIM_DIR)/count_wrap.log; \
	start=$$(date +%s%N); \
	$(call simulate,$(ECO_SIM_DIR)/count_wrap.f,neston_iqc_tb,,+test=count_wrap +seed=13 +period_ns=0.714) > $$log 2>&1; \
	status=$$?; \
	elapsed=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	seconds=$$(( elapsed / 10 )).$$(( elapsed % 10 )); \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "eco-wrap: count_wrap passes in $$seconds s"; \
	else \
	  echo "eco-wrap: count_wrap FAILS after $$seconds s, see $$log"; grep -m 3 'BENCH FAIL' $$log; exit 1; \
	fi
