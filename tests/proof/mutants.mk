# Proofs for surviving mutants that no bench test can reach

MUTANT_PROOF_DIR     = $(BUILD)/proof/mutants
MUTANT_PROOF_TIMEOUT = 900

# Coefficient memory write enable held at 1
# The copy ties the macro's wen_in to 1. Its write clock is gated by the same
# enable, so with scan_en low the macro sees wen_in high only on edges that
# the original writes on too. The copies are made from rtl/ and the locked
# models on every run, and each edit is counted, because an edit that
# matched nothing would leave two equal copies and a proof that passes
# whatever the RTL does.
SRAM_MUTATION = -e 's/^module iqc_sram_64x64 /module iqc_sram_64x64_mutant /' \
	-e "s/\.wen_in    (wr_en),/.wen_in    (1'b1),/"

define sram_sources
$(call proof_tools,$(1)); \
work=$(MUTANT_PROOF_DIR)/sram_$(2); \
rm -rf $$work && mkdir -p $$work/src && \
cp tests/proof/sram_write.sby $$work/ && \
cp rtl/iqc_clock_gate.v tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeregfile_64x64.v \
  tests/proof/sram_write_miter.sv $$work/src/ && \
cp rtl/iqc_sram_64x64.v $$work/src/reference.v && \
sed $(SRAM_MUTATION) rtl/iqc_sram_64x64.v > $$work/src/mutant.v && \
test $$(diff rtl/iqc_sram_64x64.v $$work/src/mutant.v | grep -c '^>') -eq 2 || \
  { echo "$(1): FAIL, the copy of rtl/iqc_sram_64x64.v does not carry exactly its edits"; exit 1; }
endef

sram_run = (cd $(MUTANT_PROOF_DIR)/sram_$(1) && timeout $(MUTANT_PROOF_TIMEOUT) sby -f sram_write.sby $(1)) \
	> $(MUTANT_PROOF_DIR)/sram_$(1).log 2>&1

# Reorder framing
# The reorder's survivors leak a word or free one early. Whether that can
# reach an output rests on how legal framing spaces the takes and the reads,
# and two of those invariants are proved here on the real bin input, slot
# sequencer and reorder: no two takes in a row, and after a drop no read of
# an older block is still due at the next take. They do not prove the
# mutants equal by themselves, because that also needs two free words at
# every take. The cut task leaves the drop out of the second invariant, and
# the prover must then find a take while a read is due.
define framing_sources
$(call proof_tools,$(1)); \
work=$(MUTANT_PROOF_DIR)/framing_$(2); \
rm -rf $$work && mkdir -p $$work/src && \
cp tests/proof/reorder_framing.sby $$work/ && \
cp rtl/iqc_reorder.v rtl/iqc_bin_input.v rtl/iqc_correction.v rtl/iqc_pair_correct.v \
  tests/proof/reorder_sram_stub.v tests/proof/reorder_framing.sv $$work/src/
endef

framing_run = (cd $(MUTANT_PROOF_DIR)/framing_$(1) && timeout $(MUTANT_PROOF_TIMEOUT) sby -f reorder_framing.sby $(1)) \
	> $(MUTANT_PROOF_DIR)/framing_$(1).log 2>&1

.PHONY: mutant-proofs mutant-proofs-cut

mutant-proofs:
	@$(call sram_sources,$@,proof)
	@$(call framing_sources,$@,proof)
	@status=0; \
	$(call sram_run,proof); \
	if grep -q 'DONE (PASS, rc=0)' $(MUTANT_PROOF_DIR)/sram_proof.log; then \
	  echo "mutant-proofs: sram pass, with scan_en low the copies' memories and outputs are equal in every step"; \
	else echo "mutant-proofs: sram FAIL, see $(MUTANT_PROOF_DIR)/sram_proof.log"; status=1; fi; \
	$(call framing_run,proof); \
	if grep -q 'DONE (PASS, rc=0)' $(MUTANT_PROOF_DIR)/framing_proof.log; then \
	  echo "mutant-proofs: framing pass, the invariants hold in every cycle"; \
	else echo "mutant-proofs: framing FAIL, see $(MUTANT_PROOF_DIR)/framing_proof.log"; status=1; fi; \
	exit $$status

# Negative tests
# With scan_en free, the gated write clock runs with wr_en low, and the copy
# whose wen_in is 1 writes a word that the original keeps. The base case
# must find that memory difference.
mutant-proofs-cut:
	@$(call sram_sources,$@,scan)
	@$(call framing_sources,$@,cut)
	@status=0; \
	$(call sram_run,scan); \
	if grep -q 'DONE (FAIL, rc=2)' $(MUTANT_PROOF_DIR)/sram_scan.log && \
	  grep -q 'returned FAIL for basecase' $(MUTANT_PROOF_DIR)/sram_scan.log && \
	  grep -q 'failed assertion sram_write_miter\..g_word\[[0-9]*\]\.memory_word .* step [0-9]' $(MUTANT_PROOF_DIR)/sram_scan.log; then \
	  echo "mutant-proofs-cut: sram scan fails on a memory word, as it must"; \
	else echo "mutant-proofs-cut: sram scan FAIL, no memory counterexample, see $(MUTANT_PROOF_DIR)/sram_scan.log"; status=1; fi; \
	$(call framing_run,cut); \
	if grep -q 'DONE (FAIL, rc=2)' $(MUTANT_PROOF_DIR)/framing_cut.log && \
	  grep -q 'failed assertion reorder_framing\.reads_due_cut' $(MUTANT_PROOF_DIR)/framing_cut.log; then \
	  echo "mutant-proofs-cut: framing cut fails, a read is due at a take without a drop before it"; \
	else echo "mutant-proofs-cut: framing cut FAIL, no counterexample, see $(MUTANT_PROOF_DIR)/framing_cut.log"; status=1; fi; \
	exit $$status
