# ============================================================================
# proofs.mk : formal proofs behind the equivalent mutants
# ============================================================================

PROOFS_BUILD := $(BUILD)/proofs
PROOF        := bash checks/proofs/run_proof.sh
EARLY_CLEAR  := $(addprefix early_clear_,0 1 2 3 4 5 6 7 count)

.PHONY: mutant_proofs mutant_proofs_bad mutant_proofs_reach

# ----------------------------------------------------------------------------
# Proofs on the RTL
# ----------------------------------------------------------------------------

# clear_write: the label clear and the pair write are never high together,
# so the clear term of the pair buffer changes nothing. pair_written: every
# pair label that the head takes was written since reset, so the buffer's
# reset changes nothing (functional mode, under the engine's guarantees).
# early_clear: column accumulators cleared a cycle early hold the same column
# lines and line count wherever the pass control reads them, so the clear's
# cycle changes nothing (functional mode, under the engine's guarantees). It
# runs once per 16-column group and once for the line count.
mutant_proofs:
	$(PROOF) clear_write rtl $(PROOFS_BUILD)/clear_write
	$(PROOF) pair_written rtl $(PROOFS_BUILD)/pair_written
	for proof in $(EARLY_CLEAR); do $(PROOF) $$proof rtl $(PROOFS_BUILD)/$$proof || exit 1; done

# The pair reads of pair_written reachable under the same assumptions. It
# unrolls 40 clock cycles and takes about ten minutes, so it stays out of
# mutant_proofs.
mutant_proofs_reach:
	PROOF_TIMEOUT=1500 $(PROOF) pair_reach rtl $(PROOFS_BUILD)/pair_reach

# ----------------------------------------------------------------------------
# Proofs on broken copies of the RTL
# ----------------------------------------------------------------------------

# The clear taken from start in every state, a pair written only in a run
# start's second cycle, so the continuation bits leave their pairs unwritten,
# and the accumulator clear moved to pass cycle 3, where the first row arrives
PROOFS_BAD := $(PROOFS_BUILD)/bad

mutant_proofs_bad:
	rm -rf $(PROOFS_BAD) && mkdir -p $(PROOFS_BAD)/rtl_clear $(PROOFS_BAD)/rtl_pair $(PROOFS_BAD)/rtl_clear_cycle
	cp rtl/*.sv $(PROOFS_BAD)/rtl_clear/
	cp rtl/*.sv $(PROOFS_BAD)/rtl_pair/
	cp rtl/*.sv $(PROOFS_BAD)/rtl_clear_cycle/
	sed -i 's/^\( *labels_clear *<= \)(state == STATE_IDLE) \&\& start;$$/\1start;/' \
	    $(PROOFS_BAD)/rtl_clear/fbc_labeler.sv
	sed -i 's/^\( *assign label_write = head_valid \&\& \)(slot != SLOT_START);$$/\1(slot == SLOT_SECOND);/' \
	    $(PROOFS_BAD)/rtl_pair/fbc_labeler.sv
	sed -i "s/^\( *localparam logic \[8:0\] CLEAR_CYCLE *= \)9'd2;$$/\19'd3;/" \
	    $(PROOFS_BAD)/rtl_clear_cycle/fbc_pass_control.sv
	! cmp -s rtl/fbc_labeler.sv $(PROOFS_BAD)/rtl_clear/fbc_labeler.sv
	! cmp -s rtl/fbc_labeler.sv $(PROOFS_BAD)/rtl_pair/fbc_labeler.sv
	! cmp -s rtl/fbc_pass_control.sv $(PROOFS_BAD)/rtl_clear_cycle/fbc_pass_control.sv
	! $(PROOF) clear_write $(PROOFS_BAD)/rtl_clear $(PROOFS_BAD)/clear_write > $(PROOFS_BAD)/clear_write.log 2>&1
	grep '^FAIL  proof clear_write: UNKNOWN' $(PROOFS_BAD)/clear_write.log
	grep 'failed assertion .*u_clear_write\.clear_write ' $(PROOFS_BAD)/clear_write.log
	! $(PROOF) pair_written $(PROOFS_BAD)/rtl_pair $(PROOFS_BAD)/pair_written > $(PROOFS_BAD)/pair_written.log 2>&1
	grep '^FAIL  proof pair_written: UNKNOWN' $(PROOFS_BAD)/pair_written.log
	grep 'failed assertion .*u_pair_written\.above_written ' $(PROOFS_BAD)/pair_written.log
	! $(PROOF) early_clear_0 $(PROOFS_BAD)/rtl_clear_cycle $(PROOFS_BAD)/early_clear_0 > $(PROOFS_BAD)/early_clear_0.log 2>&1
	grep '^FAIL  proof early_clear_0: UNKNOWN' $(PROOFS_BAD)/early_clear_0.log
	grep 'failed assertion .*dut\.fail_clear ' $(PROOFS_BAD)/early_clear_0.log
