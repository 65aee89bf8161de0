# FORMAL PROOFS
# sby runs each proof in its own folder under $(FORMAL), on copies of the RTL
# without their concurrent assertions, which the open Verilog reader does not
# take.
.PHONY: sru-proof sru-proof-fault

SBY ?= sby
FORMAL := $(BUILD)/formal
SRU_PROOF_RTL := rtl/emu_issue_delay.sv rtl/emu_issue_match.sv rtl/emu_xbar_read_reg.sv
SRU_PROOF_STRIPPED := rtl/emu_issue.sv rtl/emu_xbar.sv

# $(call sru_proof_copy,FOLDER)
sru_proof_copy = rm -rf $(1) && mkdir -p $(1) && \
  cp $(SRU_PROOF_RTL) formal/sru_pop.sv formal/sru_pop.sby $(1) && \
  $(foreach file,$(SRU_PROOF_STRIPPED),formal/strip_assertions.sh $(file) $(1)/$(notdir $(file)) &&) true

# SRU POPS
# Only a proof by induction passes, and every case of the cover task must be
# reached, so that the proof is not vacuous.
sru-proof:
	$(call sru_proof_copy,$(FORMAL)/sru_pop)
	cd $(FORMAL)/sru_pop && $(SBY) -j 4 -f sru_pop.sby prove cover
	grep -q '^PASS' $(FORMAL)/sru_pop/sru_pop_prove/status
	grep -q 'successful proof by k-induction' $(FORMAL)/sru_pop/sru_pop_prove/logfile.txt
	grep -q '^PASS' $(FORMAL)/sru_pop/sru_pop_cover/status

# The fault closes hold rule 1's window one cycle early. The fault task keeps
# only the property, which must then fail with a trace from reset.
SRU_FAULT_EDIT ?= s/3'd1 + disp_delay\[5\*i+2 +: 3\]/disp_delay[5*i+2 +: 3]/

sru-proof-fault:
	$(call sru_proof_copy,$(FORMAL)/sru_pop_fault)
	cd $(FORMAL)/sru_pop_fault && sed "$(SRU_FAULT_EDIT)" emu_issue.sv > emu_issue_fault.sv && \
	  test "$$(diff emu_issue.sv emu_issue_fault.sv | grep -c '^>')" = 1 && mv emu_issue_fault.sv emu_issue.sv
	cd $(FORMAL)/sru_pop_fault && { $(SBY) -j 4 -f sru_pop.sby fault; test $$? = 2; }
	grep -q '^FAIL' $(FORMAL)/sru_pop_fault/sru_pop_fault/status
	grep -q 'counterexample trace \[basecase\]' $(FORMAL)/sru_pop_fault/sru_pop_fault/logfile.txt
	grep -q 'failed assertion sru_pop.sru_pop_one at .* step ' $(FORMAL)/sru_pop_fault/sru_pop_fault/logfile.txt
