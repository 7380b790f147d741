# Hand-off views of the final layout for chip integration

HANDOFF      = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_TEST = $(BUILD)/handoff_test
RUN         ?= handoff

HANDOFF_ENV = HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK))
HANDOFF_VIEWS = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_func.sdc $(DESIGN)_shift.sdc \
	$(foreach corner,ss tt ff,$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
	derive_stack.tcl check_stack.sh
CHECK_VIEWS = $(PYTHON_EXE) flow/check_views.py --def $(RESULTS)/6_final.def \
	--sources flow/power_sources.toml --lyt $(KIT_PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: handoff handoff-test

handoff: $(STAMPS)/final
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/$(DESIGN).gds
	cp flow/platform/derive_stack.tcl tests/stack/check_stack.sh $(HANDOFF)/

	@# Models and parasitics, one session a corner
	for corner in SS TT FF; do \
	  HANDOFF_CORNER=$$corner $(HANDOFF_ENV) $(LAYOUT_RUN) flow/handoff/model.tcl \
	    > $(HANDOFF_WORK)/model_$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/model_$$corner.log; exit 1; }; \
	done

	@# Standalone constraints, which must neither source a file nor name an installed path
	for mode in func shift; do \
	  HANDOFF_MODE=$$mode $(HANDOFF_ENV) $(LAYOUT_RUN) flow/handoff/constraints.tcl \
	    > $(HANDOFF_WORK)/constraints_$$mode.log 2>&1 || { tail -20 $(HANDOFF_WORK)/constraints_$$mode.log; exit 1; }; \
	  sdc=$(HANDOFF)/$(DESIGN)_$$mode.sdc; \
	  if grep -nE '(^|[;[:space:]])source[[:space:]]|/opt/|mean_arrival|mean_clock_arrival' $$sdc; then \
	    echo "handoff: $$sdc is not standalone"; exit 1; fi; \
	  grep -q '^set_input_delay' $$sdc || { echo "handoff: $$sdc has no input delays"; exit 1; }; \
	done

	@# Abstract and netlist
	$(HANDOFF_ENV) $(LAYOUT_RUN) flow/handoff/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	$(PYTHON_EXE) flow/handoff/power_pins.py $(HANDOFF_WORK)/$(DESIGN)_abstract.lef flow/power_sources.toml \
	  $(HANDOFF)/$(DESIGN).lef

	@# Manifest
	@commit=$$(git rev-parse HEAD); \
	if [ -n "$$(git status --porcelain)" ]; then commit=$$commit-dirty; fi; \
	{ printf 'name\tbytes\tsha256\tcommit\trun\n'; \
	  for view in $(HANDOFF_VIEWS); do \
	    printf '%s\t%s\t%s\t%s\t%s\n' $$view $$(stat -c %s $(HANDOFF)/$$view) \
	      $$(sha256sum $(HANDOFF)/$$view | cut -c1-64) $$commit $(RUN); \
	  done; } > $(HANDOFF)/MANIFEST.tsv
	cat $(HANDOFF)/MANIFEST.tsv

	@# The block's own timing at the bin ports, one session a corner
	for corner in SS TT FF; do \
	  HANDOFF_CORNER=$$corner $(HANDOFF_ENV) $(LAYOUT_RUN) flow/handoff/port_timing.tcl \
	    > $(HANDOFF_WORK)/port_timing_$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/port_timing_$$corner.log; exit 1; }; \
	done

	@# The views against each other, the DEF and the block's own timing
	@$(CHECK_VIEWS) --timing $(HANDOFF_WORK) $(HANDOFF) > $(HANDOFF_WORK)/check_views.log 2>&1; status=$$?; \
	cat $(HANDOFF_WORK)/check_views.log; exit $$status

# The check must fail on each spoiled copy of the views, at the item named
handoff-test:
	rm -rf $(HANDOFF_TEST)
	$(PYTHON_EXE) tests/cases/handoff/spoil.py $(HANDOFF) $(HANDOFF_WORK) $(HANDOFF_TEST)
	@status=0; \
	while read -r case items; do \
	  if $(CHECK_VIEWS) --timing $(HANDOFF_TEST)/$$case $(HANDOFF_TEST)/$$case > $(HANDOFF_TEST)/$$case.log 2>&1; then \
	    echo "handoff-test: $$case passed the check"; status=1; continue; fi; \
	  for item in $$items; do \
	    if grep -q "^FAIL  $$item " $(HANDOFF_TEST)/$$case.log; then \
	      echo "handoff-test: $$case fails $$item as it must: $$(grep "^FAIL  $$item " $(HANDOFF_TEST)/$$case.log | cut -c1-150)"; \
	    else echo "handoff-test: $$case did not fail $$item"; status=1; fi; \
	  done; \
	done < $(HANDOFF_TEST)/cases.tsv; \
	exit $$status
