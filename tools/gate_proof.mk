# CLOCK GATE PROOF
# The gated copy against release 2.0's copy, register by register, with the
# clock gates taken as enables.
GATE_PROOF_DIR := $(L4LP_DIR)/proof
GATE_PROOF_BAD_DIR := $(L4LP_DIR)/proof_bad
GATE_PROOF_THREADS := $(if $(filter 1 2 3 4 5 6 7 8,$(THREADS)),$(THREADS),8)
GATE_PROOF_BUDGET_S ?= 120
GATE_PROOF_ENV = SYNTH=$(SYNTH) EQUIV_RUN="$(EQUIV_RUN)" THREADS=$(GATE_PROOF_THREADS) EQUIV_PARAMETERS=FIT_LANES=$(L4_LANES)
GATE_PROOF = $(GATE_PROOF_ENV) EQUIV_BUDGET_S=$(GATE_PROOF_BUDGET_S) bash tools/gate_proof.sh

# The bad case drops the saturation term from the gate of drop counter word 3
# (bits 48 to 63), and the proof must find that word alone.
GATE_CASE_PATCH := derivative/cases/drop_gate_unsaturated.patch
GATE_CASE_POINTS := u_core/u_ring_regs/drop_count\[(4[89]|5[0-9]|6[0-3])\]

.PHONY: l4-lp-proof l4-lp-proof-bad

l4-lp-proof: tools/gate_proof.sh tools/equiv.sh $(L4_RTL_DONE) $(L4LP_RTL_DONE)
	mkdir -p $(GATE_PROOF_DIR)
	$(GATE_PROOF) $(GATE_PROOF_DIR) $(L4_SRC)/rtl $(L4LP_SRC)/rtl 2>&1 | tee $(GATE_PROOF_DIR)/proof.log

l4-lp-proof-bad: tools/gate_proof.sh tools/equiv.sh $(GATE_CASE_PATCH) $(L4_RTL_DONE) $(L4LP_RTL_DONE)
	rm -rf $(GATE_PROOF_BAD_DIR) && mkdir -p $(GATE_PROOF_BAD_DIR)/src
	cp -r $(L4LP_SRC)/rtl $(GATE_PROOF_BAD_DIR)/src/
	patch -p1 --no-backup-if-mismatch -d $(GATE_PROOF_BAD_DIR)/src < $(GATE_CASE_PATCH)
	status=0; \
	$(GATE_PROOF) $(GATE_PROOF_BAD_DIR) $(L4_SRC)/rtl $(GATE_PROOF_BAD_DIR)/src/rtl 2>&1 | tee $(GATE_PROOF_BAD_DIR)/proof.log \
	  || status=$$?; \
	differences=$(GATE_PROOF_BAD_DIR)/gates/differences.txt; \
	if [ $$status -ne 1 ]; then \
	  echo "bad case: the proof ended with exit $$status, not as not equivalent"; exit 1; \
	elif [ ! -s $$differences ] || grep -q -v -x -E '$(GATE_CASE_POINTS)' $$differences; then \
	  echo "bad case: the differing points are not those of drop counter word 3"; cat $$differences; exit 1; \
	else \
	  echo "bad case: not equivalent at $$(sort -u $$differences | wc -l) bits of u_core/u_ring_regs/drop_count word 3"; \
	fi

# The reset terms: rst_n free, free registers and clears at the clock edge,
# with a budget long enough to decide on an idle machine. Outside CI; an
# undecided or timed-out run fails.
GATE_PROOF_RESET_DIR := $(L4LP_DIR)/proof_reset
GATE_PROOF_RESET_BUDGET_S ?= 1800

.PHONY: l4-lp-proof-reset

l4-lp-proof-reset: tools/gate_proof.sh tools/equiv.sh $(L4_RTL_DONE) $(L4LP_RTL_DONE)
	mkdir -p $(GATE_PROOF_RESET_DIR)
	$(GATE_PROOF_ENV) EQUIV_BUDGET_S=$(GATE_PROOF_RESET_BUDGET_S) GATE_PROOF_RESET_TERMS=1 bash tools/gate_proof.sh \
	  $(GATE_PROOF_RESET_DIR) $(L4_SRC)/rtl $(L4LP_SRC)/rtl 2>&1 | tee $(GATE_PROOF_RESET_DIR)/proof.log

# Its bad case drops the reset term from the clear count's gate. With free
# registers the checker names a difference where it shows outside the
# registers, so the proof must fail at the histogram macros' address pins
# alone, which the count drives during a clear.
GATE_RESET_CASE_PATCH := derivative/cases/drop_reset_term.patch
GATE_RESET_CASE_POINTS := u_core/u_hist_[01]_[ab]/u_mem\.[AB]_ADDR\[[0-8]\]
GATE_PROOF_RESET_BAD_DIR := $(L4LP_DIR)/proof_reset_bad

.PHONY: l4-lp-proof-reset-bad

l4-lp-proof-reset-bad: tools/gate_proof.sh tools/equiv.sh $(GATE_RESET_CASE_PATCH) $(L4_RTL_DONE) $(L4LP_RTL_DONE)
	rm -rf $(GATE_PROOF_RESET_BAD_DIR) && mkdir -p $(GATE_PROOF_RESET_BAD_DIR)/src
	cp -r $(L4LP_SRC)/rtl $(GATE_PROOF_RESET_BAD_DIR)/src/
	patch -p1 --no-backup-if-mismatch -d $(GATE_PROOF_RESET_BAD_DIR)/src < $(GATE_RESET_CASE_PATCH)
	status=0; \
	$(GATE_PROOF_ENV) EQUIV_BUDGET_S=$(GATE_PROOF_RESET_BUDGET_S) GATE_PROOF_RESET_TERMS=1 bash tools/gate_proof.sh \
	  $(GATE_PROOF_RESET_BAD_DIR) $(L4_SRC)/rtl $(GATE_PROOF_RESET_BAD_DIR)/src/rtl 2>&1 | tee $(GATE_PROOF_RESET_BAD_DIR)/proof.log \
	  || status=$$?; \
	differences=$(GATE_PROOF_RESET_BAD_DIR)/gates/differences.txt; \
	if [ $$status -ne 1 ]; then \
	  echo "bad case: the proof ended with exit $$status, not as not equivalent"; exit 1; \
	elif [ ! -s $$differences ] || grep -q -v -x -E '$(GATE_RESET_CASE_POINTS)' $$differences; then \
	  echo "bad case: the differing points are not the histogram address pins"; cat $$differences; exit 1; \
	else \
	  echo "bad case: not equivalent at $$(sort -u $$differences | tr '\n' ' ')"; \
	fi
