# Hand-off views of the final layout for chip integration

HANDOFF      = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_TEST = $(BUILD)/handoff_test
RUN         ?= handoff

# The timing models are written at the grade that the layout is timed at
# and serve every grade of the part, while each grade gets its own SDC.
HANDOFF_GRADES = $(GRADES)
MODEL_GRADE    = $(FLOW_GRADE)
VIEW_GRADES    = $(MODEL_GRADE) $(filter-out $(MODEL_GRADE),$(HANDOFF_GRADES))
HANDOFF_ENV = HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
	HANDOFF_DESIGN=$(DESIGN) HANDOFF_GRADES="$(HANDOFF_GRADES)"
HANDOFF_VIEWS = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v \
	$(foreach mode,func shift,$(foreach grade,$(HANDOFF_GRADES),$(DESIGN)_$(mode)_$(grade).sdc)) \
	$(foreach corner,ss tt ff,$(DESIGN)_$(corner).lib $(DESIGN)_$(corner)_shift.lib $(DESIGN)_$(corner).spef) \
	derive_stack.tcl check_stack.sh $(DESIGN)_spares.tsv

# Port timing sessions as mode:grade:groups. The bin budgets follow the
# grade, so the bin ports are timed at every grade, the others at the
# models' grade.
HANDOFF_TIMING = func:$(MODEL_GRADE):bin,csr $(foreach grade,$(filter-out $(MODEL_GRADE),$(HANDOFF_GRADES)),func:$(grade):bin) \
	shift:$(MODEL_GRADE):scan

CHECK_VIEWS = $(PYTHON_EXE) flow/check_views.py --def $(RESULTS)/6_final.def \
	--sources $(FEED_POINTS) --lyt $(KIT_PLATFORM_DIR)/KLayout/asap7.lyt \
	--design $(DESIGN) --grades $(VIEW_GRADES)

.PHONY: handoff handoff-test

handoff: $(STAMPS)/final
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/$(DESIGN).gds
	cp flow/platform/derive_stack.tcl tests/stack/check_stack.sh $(HANDOFF)/
	CHECK_ODB=$(RESULTS)/6_final.odb SPARE_LIST=$(abspath $(HANDOFF))/$(DESIGN)_spares.tsv \
	  $(LAYOUT_RUN) flow/spare_list.tcl > $(HANDOFF_WORK)/spare_list.log 2>&1 || { tail -5 $(HANDOFF_WORK)/spare_list.log; exit 1; }

	@# Models, one session a corner and mode, and the parasitics
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_GRADE=$(MODEL_GRADE) $(HANDOFF_ENV) $(LAYOUT_RUN) flow/handoff/model.tcl \
	      > $(HANDOFF_WORK)/model_$${mode}_$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/model_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done

	@# Standalone constraints of each mode and grade
	for mode in func shift; do \
	  for grade in $(HANDOFF_GRADES); do \
	    HANDOFF_MODE=$$mode HANDOFF_GRADE=$$grade $(HANDOFF_ENV) $(LAYOUT_RUN) flow/handoff/constraints.tcl \
	      > $(HANDOFF_WORK)/constraints_$${mode}_$$grade.log 2>&1 || \
	      { tail -20 $(HANDOFF_WORK)/constraints_$${mode}_$$grade.log; exit 1; }; \
	  done; \
	done

	@# Abstract and netlist
	$(HANDOFF_ENV) $(LAYOUT_RUN) flow/handoff/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	$(PYTHON_EXE) flow/handoff/power_pins.py $(HANDOFF_WORK)/$(DESIGN)_abstract.lef $(FEED_POINTS) \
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

	@# The block's own timing at its ports, one session a corner, mode and grade
	for corner in SS TT FF; do \
	  for session in $(HANDOFF_TIMING); do \
	    mode=$${session%%:*}; groups=$${session##*:}; grade=$${session#*:}; grade=$${grade%%:*}; \
	    log=$(HANDOFF_WORK)/port_timing_$${mode}_$${grade}_$$corner.log; \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_GRADE=$$grade HANDOFF_PORTS=$$groups $(HANDOFF_ENV) \
	      $(LAYOUT_RUN) flow/handoff/port_timing.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  done; \
	done

	@# The views against each other, the DEF and the block's own timing
	@$(CHECK_VIEWS) --timing $(HANDOFF_WORK) $(HANDOFF) > $(HANDOFF_WORK)/check_views.log 2>&1; status=$$?; \
	cat $(HANDOFF_WORK)/check_views.log; exit $$status

# The check must fail on each spoiled copy of the views, at the item named
handoff-test:
	rm -rf $(HANDOFF_TEST)
	$(PYTHON_EXE) tests/cases/handoff/spoil.py $(HANDOFF) $(HANDOFF_WORK) $(HANDOFF_TEST) \
	  --design $(DESIGN) --grades $(VIEW_GRADES)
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
