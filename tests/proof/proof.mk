# Proof that ready_seen's reset value never reaches an output of iqc_csr

BUILD        ?= build
PROOF_DIR     = $(BUILD)/proof
PROOF_TIMEOUT = 300
PROOF_TOOLS   = sby yosys yosys-smtbmc yices-smt2

# Every prover tool on the PATH, or target $(1) fails
proof_tools = for tool in $(PROOF_TOOLS); do \
  command -v $$tool > /dev/null || { echo "$(1): FAIL, $$tool is not on the PATH"; exit 1; }; \
done

# The copy under test: ready_seen resets to 1 instead of 0
PROOF_MUTATION = -e 's/^module iqc_csr /module iqc_csr_mutant /' \
	-e "s/ready_seen <= 1'b0;/ready_seen <= 1'b1;/"

# Sources of task $(2) in $(PROOF_DIR)/$(2), for target $(1)
# The copies are made from rtl/ on every run. Each edit is counted, because
# an edit that matched nothing would leave two equal copies and a proof that
# passes whatever the RTL does.
define proof_sources
$(call proof_tools,$(1)); \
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

# Redundant bits of the datapath
# Two mutants of the four-lane draw change a bit that never takes the value
# the mutant gives it, so no test can catch them:
#   iqc_est_lane: bb_hi = b * b[10:6], never negative and at most 2^14, so
#   bb_hi[15] is always 0 (a mutant holds it at 0);
#   iqc_pair_correct: |s| <= 512 + (512 * 128 + 512 * 128) / 128 = 1536, so
#   s[12:10] is never 101 (a mutant reads s[11] as 1 in the compare with
#   111, which then matches 101 as well).
# A copy of each module carries the invariant as an assertion, for every
# input, both sides and both parts. The cut tasks assert a value that is
# reached (bb_hi[14] is 1 at b = -1024, s[12:10] is 001 above 1023), so the
# prover must fail them, which rules out a vacuous pass.
# tests/proof/redundant_copy.py holds the assertions.
redundant_sources = work=$(PROOF_DIR)/redundant_$(1); \
	rm -rf $$work && mkdir -p $$work/src && cp tests/proof/redundant.sby $$work/ && \
	$(PYTHON_EXE) tests/proof/redundant_copy.py $(1) $$work/src
redundant_run = (cd $(PROOF_DIR)/redundant_$(1) && timeout $(PROOF_TIMEOUT) sby -f redundant.sby $(1)) > $(PROOF_DIR)/redundant_$(1).log 2>&1

.PHONY: redundant-proof redundant-proof-cut

redundant-proof:
	@$(call proof_tools,redundant-proof)
	@$(call redundant_sources,lane) && $(call redundant_sources,range)
	@status=0; for task in lane range; do \
	  $(call redundant_run,$$task); \
	  if grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/redundant_$$task.log; then \
	    echo "redundant-proof: $$task pass, the invariant holds in every cycle"; \
	  else echo "redundant-proof: $$task FAIL, see $(PROOF_DIR)/redundant_$$task.log"; status=1; fi; \
	done; exit $$status

# Negative test: invariants that the design breaks must fail
redundant-proof-cut:
	@$(call proof_tools,redundant-proof-cut)
	@$(call redundant_sources,lane_cut) && $(call redundant_sources,range_cut)
	@status=0; for task in lane_cut range_cut; do \
	  $(call redundant_run,$$task); \
	  if grep -q 'DONE (FAIL, rc=2)' $(PROOF_DIR)/redundant_$$task.log && grep -q 'failed assertion' $(PROOF_DIR)/redundant_$$task.log; then \
	    echo "redundant-proof-cut: $$task fails, as it must"; \
	  else echo "redundant-proof-cut: $$task did not fail on a reached value, see $(PROOF_DIR)/redundant_$$task.log"; status=1; fi; \
	done; exit $$status
