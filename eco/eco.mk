# Release 1.2: STATUS update count, as a functional ECO on the release 1.1
# layout. The frozen RTL and bench stay as they are; the patches below are
# applied to a copy in the build folder, which the ECO's synthesis, sign-off
# and tests read.

ECO_DIR     = $(BUILD)/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/bench.patch)
ECO_RUNS    = eco/bench_runs.txt

.PHONY: eco-src

# The copy is made again whenever a patch, the frozen files or the design
# description change.
eco-src: $(ECO_SRC)/inputs.sha
$(ECO_SRC)/inputs.sha: FORCE
	@mkdir -p $(ECO_DIR)
	@{ sha256sum $(ECO_PATCHES) $(ECO_RUNS) eco/make_copy.py design.json; \
	   find rtl tb -type f | sort | xargs sha256sum; } > $(ECO_DIR)/src_inputs.new
	@if cmp -s $(ECO_DIR)/src_inputs.new $@ 2>/dev/null; then rm -f $(ECO_DIR)/src_inputs.new; \
	else \
	  $(PYTHON_EXE) eco/make_copy.py --out $(ECO_SRC) $(foreach patch,$(ECO_PATCHES),--patch $(patch)) \
	    --runs $(ECO_RUNS) && mv $(ECO_DIR)/src_inputs.new $@; \
	fi

# Long runs of the patched bench, outside CI
-include tools/eco_sim.mk
