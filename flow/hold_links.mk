# Hold buffers of the final layout by link class
# HOLD_LINKS_ODB names another database, which is then taken as it is.
.PHONY: hold-links hold-links-test
HOLD_LINKS_DIR = $(abspath $(BUILD)/hold_links)
HOLD_LINKS_ODB ?=

hold-links: $(if $(HOLD_LINKS_ODB),,$(STAMPS)/final)
	@mkdir -p $(HOLD_LINKS_DIR)
	rm -f $(HOLD_LINKS_DIR)/hold_links.tsv
	$(if $(HOLD_LINKS_ODB),CHECK_ODB=$(abspath $(HOLD_LINKS_ODB))) HOLD_LINKS_DUMP=$(HOLD_LINKS_DIR)/hold_links.tsv \
	  $(LAYOUT_RUN) flow/hold_links.tcl
	$(PYTHON_EXE) flow/hold_links.py $(HOLD_LINKS_DIR)/hold_links.tsv $(HOLD_LINKS_DIR)/hold_links.rpt

# The census must fail on a missing database and on a dump line it cannot parse
hold-links-test:
	@rm -rf $(HOLD_LINKS_DIR)/test && mkdir -p $(HOLD_LINKS_DIR)/test
	@if CHECK_ODB=$(HOLD_LINKS_DIR)/test/missing.odb HOLD_LINKS_DUMP=$(HOLD_LINKS_DIR)/test/missing.tsv \
	  $(LAYOUT_RUN) flow/hold_links.tcl > $(HOLD_LINKS_DIR)/test/missing.log 2>&1; then \
	  echo "hold-links-test: the census ran without a database"; exit 1; fi
	@grep -q "no database" $(HOLD_LINKS_DIR)/test/missing.log || \
	  { echo "hold-links-test: the census failed for another reason"; cat $(HOLD_LINKS_DIR)/test/missing.log; exit 1; }
	@if $(PYTHON_EXE) flow/hold_links.py tests/cases/hold_links/short_row.tsv $(HOLD_LINKS_DIR)/test/short_row.rpt \
	  > $(HOLD_LINKS_DIR)/test/short_row.log 2>&1; then \
	  echo "hold-links-test: the table came out of a dump with a short row"; exit 1; fi
	@grep -q "short_row.tsv:5: cannot parse" $(HOLD_LINKS_DIR)/test/short_row.log || \
	  { echo "hold-links-test: the table failed for another reason"; cat $(HOLD_LINKS_DIR)/test/short_row.log; exit 1; }
	@echo "hold-links-test: the census fails on a missing database and a short row, as it must"
