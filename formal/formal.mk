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

# READ DATA REGISTER MITERS
# Each case compares the crossbar with a copy in which one read data register
# instance is a mutant, and every output must match in every cycle. The case
# name is the instance and then the mutant, as in bank0-no-reset. The module
# copies are renamed, so both crossbars can be read in one design.
XBAR_READ_INSTANCES := bank0 bank1 bank2 bank3 sru
XBAR_READ_MUTANTS := no-reset always-load pending-high
XBAR_READ_CASES := $(foreach mutant,$(XBAR_READ_MUTANTS),$(addsuffix -$(mutant),$(XBAR_READ_INSTANCES)))
XBAR_READ_RENAME := 2s/^module emu_xbar_read_reg (/module emu_xbar_read_reg_mutant (/

.PHONY: xbar-read-proof xbar-read-proof-fault $(addprefix xbar-read-,$(XBAR_READ_CASES))

# The draws name pending never reset and pending stuck at 1 at line 12, and
# the load condition of line 22 stuck at 1, which sits on line 21.
XBAR_READ_EDIT_no-reset := $(XBAR_READ_RENAME);12s/ or negedge rst_n//;13s/!rst_n/1'b0/
XBAR_READ_LINES_no-reset := 3
XBAR_READ_EDIT_always-load := $(XBAR_READ_RENAME);21s/if (pending)/if (1'b1)/
XBAR_READ_LINES_always-load := 2
XBAR_READ_EDIT_pending-high := $(XBAR_READ_RENAME);14s/pending <= 1'b0;/pending <= 1'b1;/;16s/pending <= read_en;/pending <= 1'b1;/
XBAR_READ_LINES_pending-high := 3
XBAR_READ_EDIT_fault := $(XBAR_READ_RENAME);21s/if (pending)/if (!pending)/
XBAR_READ_LINES_fault := 2

# $(call xbar_read_copy,FOLDER,INSTANCE,MUTANT)
xbar_read_copy = rm -rf $(1) && mkdir -p $(1) && \
  cp rtl/emu_xbar_read_reg.sv formal/xbar_read_miter.sv formal/xbar_read.sby $(1) && \
  formal/strip_assertions.sh rtl/emu_xbar.sv $(1)/emu_xbar.sv && \
  formal/mutant_copy.sh rtl/emu_xbar_read_reg.sv $(1)/emu_xbar_read_reg_mutant.sv \
    $(XBAR_READ_LINES_$(3)) "$(XBAR_READ_EDIT_$(3))" && \
  formal/mutant_copy.sh $(1)/emu_xbar.sv $(1)/emu_xbar_mutant.sv 2 \
    "2s/^module emu_xbar (/module emu_xbar_mutant (/;s/^  emu_xbar_read_reg u_read_$(2) (/  emu_xbar_read_reg_mutant u_read_$(2) (/"

xbar-read-proof: $(addprefix xbar-read-,$(XBAR_READ_CASES))

# Only a proof by PDR passes. A time-out or an undecided result leaves no
# PASS in the status file.
$(addprefix xbar-read-,$(XBAR_READ_CASES)): xbar-read-%:
	$(call xbar_read_copy,$(FORMAL)/xbar_read/$*,$(firstword $(subst -, ,$*)),$(patsubst $(firstword $(subst -, ,$*))-%,%,$*))
	cd $(FORMAL)/xbar_read/$* && $(SBY) -f xbar_read.sby
	grep -q '^PASS' $(FORMAL)/xbar_read/$*/xbar_read/status
	grep -q 'engine_0 (abc pdr) returned PASS' $(FORMAL)/xbar_read/$*/xbar_read/logfile.txt

# The fault loads bank 0's register only while pending is low, which must
# put a stale or wrong word on gr_data.
xbar-read-proof-fault:
	$(call xbar_read_copy,$(FORMAL)/xbar_read/bank0-fault,bank0,fault)
	cd $(FORMAL)/xbar_read/bank0-fault && { $(SBY) -f xbar_read.sby; test $$? = 2; }
	grep -q '^FAIL' $(FORMAL)/xbar_read/bank0-fault/xbar_read/status
	grep -q 'counterexample trace: ' $(FORMAL)/xbar_read/bank0-fault/xbar_read/logfile.txt
	grep -q 'failed assertion xbar_read_miter.gr_data_equal at .* step ' $(FORMAL)/xbar_read/bank0-fault/xbar_read/logfile.txt

# REQUEST SYNCHRONIZER MITERS
# The CSR is compared with a copy whose u_sync_req is a mutant, at release
# 1.0 (rtl/) and at release 1.1 (rtl/ with eco/rtl.patch, in a copy under
# $(FORMAL)/csr_sync/source-1.1). Both clocks and both resets are free.
CSR_SYNC_RELEASES := 1.0 1.1
CSR_SYNC_SOURCE_1.0 := rtl
CSR_SYNC_SOURCE_1.1 := $(FORMAL)/csr_sync/source-1.1/rtl
CSR_SYNC_RENAME := 2s/^module emu_sync (/module emu_sync_mutant (/

.PHONY: csr-sync-proof csr-sync-proof-fault csr-sync-source-1.1
.PHONY: $(addprefix csr-sync-,$(CSR_SYNC_RELEASES)) $(addprefix csr-sync-fault-,$(CSR_SYNC_RELEASES))

# q moves to a block of its own without a reset, on the blank line before
# endmodule, and meta keeps its reset.
CSR_SYNC_EDIT_no-reset := $(CSR_SYNC_RENAME);14s/^      q <= 1'b0;$$//;17s/^      q <= meta;$$//;20s/^$$/  always_ff @(posedge clk) q <= meta;/
CSR_SYNC_LINES_no-reset := 4
CSR_SYNC_EDIT_fault := $(CSR_SYNC_RENAME);14s/q <= 1'b0;/q <= 1'b1;/;17s/q <= meta;/q <= 1'b1;/
CSR_SYNC_LINES_fault := 3

# $(call csr_sync_copy,FOLDER,SOURCE,MUTANT)
csr_sync_copy = rm -rf $(1) && mkdir -p $(1) && \
  cp $(2)/emu_sync.sv $(2)/emu_csr.sv formal/csr_sync_miter.sv formal/csr_sync.sby $(1) && \
  formal/mutant_copy.sh $(2)/emu_sync.sv $(1)/emu_sync_mutant.sv \
    $(CSR_SYNC_LINES_$(3)) "$(CSR_SYNC_EDIT_$(3))" && \
  formal/mutant_copy.sh $(2)/emu_csr.sv $(1)/emu_csr_mutant.sv 2 \
    "2s/^module emu_csr (/module emu_csr_mutant (/;s/^  emu_sync u_sync_req (/  emu_sync_mutant u_sync_req (/"

csr-sync-source-1.1:
	rm -rf $(FORMAL)/csr_sync/source-1.1 && mkdir -p $(FORMAL)/csr_sync/source-1.1 && cp -r rtl $(FORMAL)/csr_sync/source-1.1
	patch -d $(FORMAL)/csr_sync/source-1.1 -p1 --no-backup-if-mismatch < eco/rtl.patch

csr-sync-proof: $(addprefix csr-sync-,$(CSR_SYNC_RELEASES))

csr-sync-1.1 csr-sync-fault-1.1: csr-sync-source-1.1

$(addprefix csr-sync-,$(CSR_SYNC_RELEASES)): csr-sync-%:
	$(call csr_sync_copy,$(FORMAL)/csr_sync/$*,$(CSR_SYNC_SOURCE_$*),no-reset)
	cd $(FORMAL)/csr_sync/$* && $(SBY) -f csr_sync.sby
	grep -q '^PASS' $(FORMAL)/csr_sync/$*/csr_sync/status
	grep -q 'engine_0 (abc pdr) returned PASS' $(FORMAL)/csr_sync/$*/csr_sync/logfile.txt

# The fault holds the synchronized request at 1, so the core answers
# requests that were never made, which must show on the APB outputs.
csr-sync-proof-fault: $(addprefix csr-sync-fault-,$(CSR_SYNC_RELEASES))

$(addprefix csr-sync-fault-,$(CSR_SYNC_RELEASES)): csr-sync-fault-%:
	$(call csr_sync_copy,$(FORMAL)/csr_sync/$*-fault,$(CSR_SYNC_SOURCE_$*),fault)
	cd $(FORMAL)/csr_sync/$*-fault && { $(SBY) -f csr_sync.sby; test $$? = 2; }
	grep -q '^FAIL' $(FORMAL)/csr_sync/$*-fault/csr_sync/status
	grep -q 'counterexample trace: ' $(FORMAL)/csr_sync/$*-fault/csr_sync/logfile.txt
	grep -q 'failed assertion csr_sync_miter\.p[a-z]*_equal at .* step ' $(FORMAL)/csr_sync/$*-fault/csr_sync/logfile.txt

# CSR HANDSHAKE
# The harness drives the CSR from its three reset synchronizers and an APB
# master, with free clocks and synchronizers that may resolve one edge late
# (formal/csr_handshake_sync.sv). The copy of the CSR carries a tag of each
# access next to the request fields, so that every perform is charged to
# the access whose fields the core used. The copy leaves out the CSR's
# concurrent assertions, which the open Verilog reader does not take. The
# CSR is that of release 2.0.1, and the fault target also reads that of
# 1.1.
.PHONY: csr-handshake-proof csr-handshake-proof-fault

CSR_HANDSHAKE_RTL ?= $(BUILD)/fix/src/rtl
CSR_HANDSHAKE_OLD_RTL ?= $(BUILD)/eco/src/rtl
CSR_HANDSHAKE_TAG := /^  [a-z_]*: assert property ($$/,/^  );$$/d;s/^  logic \[31:0\] req_wdata;$$/&\n  logic [7:0]  req_tag;\n  logic [7:0]  access_tag;/;s/^\( *\)req_wdata <= apb_pwdata;$$/&\n\1req_tag <= access_tag;/
CSR_HANDSHAKE_FAILED := failed assertion csr_handshake_harness\.

# Assertions by property: an error has no effect, an OK access was
# performed once without a core reset, a perform belongs to one request,
# the answer is stable where the APB side takes it, and every access ends
# in time.
CSR_HANDSHAKE_ERROR := error_no_effect|error_not_performed_late
CSR_HANDSHAKE_OK := ok_performed_once|ok_no_reset
CSR_HANDSHAKE_PERFORM := perform_requested|perform_once|perform_before_reset|perform_tag|orphan_tag
CSR_HANDSHAKE_STABLE := answer_stable
CSR_HANDSHAKE_TIME := answer_in_time|access_in_time|error_in_time

# $(call csr_handshake_copy,FOLDER,SOURCE)
csr_handshake_copy = rm -rf $(1) && mkdir -p $(1) && \
  cp $(2)/emu_reset_sync.sv formal/csr_handshake_sync.sv formal/csr_handshake_harness.sv formal/csr_handshake.sby $(1) && \
  formal/mutant_copy.sh $(2)/emu_csr.sv $(1)/emu_csr.sv 3 "$(CSR_HANDSHAKE_TAG)"

# $(call csr_handshake_mutant,FOLDER,LINES,EDIT)
csr_handshake_mutant = $(call csr_handshake_copy,$(1),$(CSR_HANDSHAKE_RTL)) && \
  mv $(1)/emu_csr.sv $(1)/emu_csr_tagged.sv && \
  formal/mutant_copy.sh $(1)/emu_csr_tagged.sv $(1)/emu_csr.sv $(2) "$(3)"

# $(call csr_handshake_fails,FOLDER,TASK,ASSERTIONS)
csr_handshake_fails = cd $(1) && { $(SBY) -f csr_handshake.sby $(2); test $$? = 2; } && \
  grep -q '^FAIL' csr_handshake_$(2)/status && \
  grep -Eq '$(CSR_HANDSHAKE_FAILED)($(3)) at .* step ' csr_handshake_$(2)/logfile.txt

# Only a proof by PDR passes, and every cover must be reached.
csr-handshake-proof: $(BUILD)/fix/src/stamp
	$(call csr_handshake_copy,$(FORMAL)/csr_handshake,$(CSR_HANDSHAKE_RTL))
	cd $(FORMAL)/csr_handshake && $(SBY) -f csr_handshake.sby prove cover
	grep -q '^PASS' $(FORMAL)/csr_handshake/csr_handshake_prove/status
	grep -q 'engine_0 (abc pdr) returned PASS' $(FORMAL)/csr_handshake/csr_handshake_prove/logfile.txt
	grep -q '^PASS' $(FORMAL)/csr_handshake/csr_handshake_cover/status

# Five CSRs must fail with a counterexample. The 1.1 CSR ends a waiting
# access when core_up_pclk falls, so an access can end with PSLVERR that
# the core then performs, or the answer can change under the APB side. A
# clean flop that the core reset never clears lets an access end without
# error that a short core reset hit in its setup phase. Settling for two
# cycles after an APB reset lets the orphaned request's late answer end
# the next access. A core that takes requests before it has armed performs
# a request made before its reset. A waiting access that ends only on ack
# hangs after a core reset, because the core never arms while req is high.
CSR_HANDSHAKE_NO_CLEAR := s/^      clean <= 1'b0;$$/      clean <= 1'b1;/
CSR_HANDSHAKE_SHORT_SETTLE := s/settle\[3\]/settle[1]/
CSR_HANDSHAKE_UNARMED := s/^  assign take = core_up && armed && req_core && !ack;$$/  assign take = core_up \&\& req_core \&\& !ack;/
CSR_HANDSHAKE_ACK_ONLY := s/^      done = !clean || ack_pclk;$$/      done = ack_pclk;/

csr-handshake-proof-fault: $(BUILD)/fix/src/stamp $(BUILD)/eco/src/stamp
	$(call csr_handshake_copy,$(FORMAL)/csr_handshake_fault/1.1,$(CSR_HANDSHAKE_OLD_RTL))
	$(call csr_handshake_fails,$(FORMAL)/csr_handshake_fault/1.1,old,$(CSR_HANDSHAKE_ERROR)|$(CSR_HANDSHAKE_STABLE))
	$(call csr_handshake_mutant,$(FORMAL)/csr_handshake_fault/no-clear,1,$(CSR_HANDSHAKE_NO_CLEAR))
	$(call csr_handshake_fails,$(FORMAL)/csr_handshake_fault/no-clear,fault,$(CSR_HANDSHAKE_ERROR)|$(CSR_HANDSHAKE_OK))
	$(call csr_handshake_mutant,$(FORMAL)/csr_handshake_fault/short-settle,2,$(CSR_HANDSHAKE_SHORT_SETTLE))
	$(call csr_handshake_fails,$(FORMAL)/csr_handshake_fault/short-settle,fault,$(CSR_HANDSHAKE_OK)|$(CSR_HANDSHAKE_PERFORM))
	$(call csr_handshake_mutant,$(FORMAL)/csr_handshake_fault/unarmed,1,$(CSR_HANDSHAKE_UNARMED))
	$(call csr_handshake_fails,$(FORMAL)/csr_handshake_fault/unarmed,fault,$(CSR_HANDSHAKE_ERROR)|$(CSR_HANDSHAKE_PERFORM))
	$(call csr_handshake_mutant,$(FORMAL)/csr_handshake_fault/ack-only,1,$(CSR_HANDSHAKE_ACK_ONLY))
	$(call csr_handshake_fails,$(FORMAL)/csr_handshake_fault/ack-only,fault,$(CSR_HANDSHAKE_TIME))
