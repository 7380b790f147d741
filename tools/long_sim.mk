# Long runs of the bench in Poppy, outside the sign-off bench's time limit

LONG_SIM_DIR = $(BUILD)/sim

.PHONY: count-wrap

# The update count's wrap: 65,538 one-block windows back to back, about
# 2.1 million core_clk cycles. The run has no reference behind it, so it
# judges its exact counts itself.
count-wrap:
	@mkdir -p $(LONG_SIM_DIR)
	@printf '%s\n' $(sort $(wildcard rtl/*.v)) $(sort $(wildcard tb/models/*.v)) \
	  tb/iqc_reference.sv tb/neston_iqc_tb.sv > $(LONG_SIM_DIR)/count_wrap.f
	@log=$(LONG_SIM_DIR)/count_wrap.log; \
	start=$$(date +%s%N); \
	$(call simulate,$(LONG_SIM_DIR)/count_wrap.f,neston_iqc_tb,,+test=count_wrap +seed=13 +period_ns=0.666) > $$log 2>&1; \
	status=$$?; \
	elapsed=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	seconds=$$(( elapsed / 10 )).$$(( elapsed % 10 )); \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "count-wrap: count_wrap passes in $$seconds s"; \
	else \
	  echo "count-wrap: count_wrap FAILS after $$seconds s, see $$log"; grep -m 3 'BENCH FAIL' $$log; exit 1; \
	fi
