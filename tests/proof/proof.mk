# Proof that ready_seen's reset value never reaches an output of iqc_csr

BUILD        ?= build
PROOF_DIR     = $(BUILD)/proof
PROOF_TIMEOUT = 300
PROOF_TOOLS   = sby yosys yosys-smtbmc yices-smt2

# The copy under test: ready_seen resets to 1 instead of 0
PROOF_MUTATION = -e 's/^module iqc_csr /module iqc_csr_mutant /' \
	-e "s/ready_seen <= 1'b0;/ready_seen <= 1'b1;/"

# Sources of task $(2) in $(PROOF_DIR)/$(2), for target $(1)
# The copies are made from rtl/ on every run. Each edit is counted, because
# an edit that matched nothing would leave two equal copies and a proof that
# passes whatever the RTL does.
define proof_sources
for tool in $(PROOF_TOOLS); do \
  command -v $$tool > /dev/null || { echo "$(1): FAIL, $$tool is not on the PATH"; exit 1; }; \
done; \
work=$(PROOF_DIR)/$(2); \
rm -rf $$work && mkdir -p $$work/src && \
cp tests/proof/ready_seen.sby $$work/ && \
cp rtl/iqc_sync.v tests/proof/ready_seen_miter.sv $$work/src/ && \
cp rtl/iqc_csr.v $$work/src/reference.v && \
sed "/iqc_sync u_ready_sync/,/);/ s/\.rst_n(reg_rst_n)/.rst_n(1'b1)/" \
  rtl/iqc_csr.v > $$work/src/reference_cut.v && \
sed $(PROOF_MUTATION) $$work/src/reference.v > $$work/src/mutant.v && \
sed $(PROOF_MUTATION) $$work/src/reference_cut.v > $$work/src/mutant_cut.v && \
test $$(diff rtl/iqc_csr.v $$work/src/reference_cut.v | grep -c '^>') -eq 1 && \
test $$(diff $$work/src/reference.v $$work/src/mutant.v | grep -c '^>') -eq 2 && \
test $$(diff $$work/src/reference_cut.v $$work/src/mutant_cut.v | grep -c '^>') -eq 2 || \
  { echo "$(1): FAIL, the copies of rtl/iqc_csr.v do not carry exactly their edits"; exit 1; }
endef

# Task $(1) of ready_seen.sby, logged as $(PROOF_DIR)/$(1).log
proof_run = (cd $(PROOF_DIR)/$(1) && timeout $(PROOF_TIMEOUT) sby -f ready_seen.sby $(1)) > $(PROOF_DIR)/$(1).log 2>&1

.PHONY: ready-seen-proof ready-seen-proof-cut

ready-seen-proof:
	@$(call proof_sources,$@,proof)
	@$(call proof_run,proof); status=$$?; \
	grep -E 'returned|DONE' $(PROOF_DIR)/proof.log; \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/proof.log; then \
	  echo "ready-seen-proof: pass, the outputs are equal in every cycle"; \
	else \
	  echo "ready-seen-proof: FAIL (status $$status), see $(PROOF_DIR)/proof.log"; exit 1; \
	fi

# Negative test
# With u_ready_sync's reset tied off in both copies, ready_sync can be high
# right after a reset and ready_rise then differs. The base case must find an
# output that differs, which rules out a parse error or a missing solver.
ready-seen-proof-cut:
	@$(call proof_sources,$@,cut)
	@$(call proof_run,cut); status=$$?; \
	grep -E 'returned|DONE|failed assertion' $(PROOF_DIR)/cut.log; \
	if [ $$status -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' $(PROOF_DIR)/cut.log && \
	  grep -q 'returned FAIL for basecase' $(PROOF_DIR)/cut.log && \
	  grep -q 'failed assertion ready_seen_miter\.output_[a-z_]* .* step [0-9]' $(PROOF_DIR)/cut.log; then \
	  echo "ready-seen-proof-cut: pass, without the synchronizer's reset an output differs"; \
	else \
	  echo "ready-seen-proof-cut: FAIL (status $$status), no output counterexample, see $(PROOF_DIR)/cut.log"; exit 1; \
	fi
