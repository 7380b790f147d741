# Vector check at 4 and 1 estimator lanes
#
# The sign-off bench runs the block with its default 8 lanes and cannot
# change the parameter, so iqc_lanes_tb instantiates it with LANES and runs
# the lanes4 and lanes1 scenarios. The simulator comes from tools/sim.mk.

LANES_RUNS  = 4 1
LANES_DIR   = $(BUILD)/lanes
LANES_FILES = $(sort $(wildcard rtl/*.v)) $(sort $(wildcard tb/models/*.v)) tb/iqc_reference.sv tests/lanes/iqc_lanes_tb.sv

.PHONY: lanes
lanes:
	@mkdir -p $(LANES_DIR)
	@printf '%s\n' $(LANES_FILES) > $(LANES_DIR)/files.f
	@failed=0; \
	for lanes in $(LANES_RUNS); do \
	  log=$(LANES_DIR)/lanes$$lanes.log; \
	  $(call simulate,$(LANES_DIR)/files.f,iqc_lanes_tb,LANES=$$lanes,+test=lanes$$lanes +seed=1 +period_ns=0.666) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "lanes$$lanes: pass"; \
	  else \
	    echo "lanes$$lanes: FAIL, see $$log"; grep -m 3 'BENCH FAIL' $$log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$(( $(words $(LANES_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
