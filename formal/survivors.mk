# SURVIVOR MITERS WITH CLOCK GATES
# The SRU and the cluster clock their words through gate cells, so these
# miters run with multiclock on, and formal/clock_gate_cell.sv stands in for
# the kit's cell. ABC first merges the registers that signal correspondence
# proves equal, then PDR proves what remains. Only PDR's PASS passes a
# target, so a time-out or an undecided result fails it.
CLOCK_GATE_RTL := formal/clock_gate_cell.sv rtl/emu_clock_gate.sv

# SRU WRITE ENABLE MITER
# The crossbar and an SRU are compared with a crossbar whose sru_wr_en is
# stuck at 1, each driving an SRU of its own. The SRU must be in the miter,
# because the crossbar alone shows the stuck enable at its port.
.PHONY: sru-write-proof sru-write-proof-fault

SRU_WRITE_RENAME := 2s/^module emu_xbar (/module emu_xbar_mutant (/
SRU_WRITE_EDIT_stuck := $(SRU_WRITE_RENAME);189s/sru_wr_en = |write_select\[4\];/sru_wr_en = 1'b1;/
SRU_WRITE_LINES_stuck := 2

# The fault keeps the stuck enable and lets station 0's address through
# while no station selects the SRU, so a bank write with a low address of 3
# to 7 also writes the SRU.
SRU_WRITE_EDIT_fault := $(SRU_WRITE_EDIT_stuck);191s/{3{write_select\[4\]\[i\]}}/{3{write_select[4][i] || i == 0}}/
SRU_WRITE_LINES_fault := 3

# $(call sru_write_copy,FOLDER,MUTANT)
sru_write_copy = rm -rf $(1) && mkdir -p $(1) && \
  cp $(CLOCK_GATE_RTL) rtl/emu_sru.sv rtl/emu_xbar_read_reg.sv formal/sru_write_miter.sv formal/sru_write.sby $(1) && \
  formal/strip_assertions.sh rtl/emu_xbar.sv $(1)/emu_xbar.sv && \
  formal/mutant_copy.sh $(1)/emu_xbar.sv $(1)/emu_xbar_mutant.sv $(SRU_WRITE_LINES_$(2)) "$(SRU_WRITE_EDIT_$(2))"

sru-write-proof:
	$(call sru_write_copy,$(FORMAL)/sru_write/stuck,stuck)
	cd $(FORMAL)/sru_write/stuck && $(SBY) -f sru_write.sby
	grep -q '^PASS' $(FORMAL)/sru_write/stuck/sru_write/status
	grep -q 'engine_0 (abc pdr) returned PASS' $(FORMAL)/sru_write/stuck/sru_write/logfile.txt

sru-write-proof-fault:
	$(call sru_write_copy,$(FORMAL)/sru_write/fault,fault)
	cd $(FORMAL)/sru_write/fault && { $(SBY) -f sru_write.sby; test $$? = 2; }
	grep -q '^FAIL' $(FORMAL)/sru_write/fault/sru_write/status
	grep -q 'counterexample trace: ' $(FORMAL)/sru_write/fault/sru_write/logfile.txt
	grep -q 'failed assertion sru_write_miter\.[a-z_]*_equal at .* step ' $(FORMAL)/sru_write/fault/sru_write/logfile.txt

# ORDER QUEUE MITERS
# The SRU is compared with a copy that holds one order queue mutant. The
# request lines are free but for the property that make sru-proof proves:
# an input pop and an expected pop never come in one cycle. The case name
# is the level and draw and then the line, as in top-s4-158. Release 1.1
# leaves emu_sru.sv as it is, so every case reads rtl/.
SRU_QUEUE_CASES := top-s4-158 top-s4-178 eco-s2-156
SRU_QUEUE_RENAME := 2s/^module emu_sru (/module emu_sru_mutant (/

.PHONY: sru-queue-proof sru-queue-proof-fault $(addprefix sru-queue-,$(SRU_QUEUE_CASES))

# Bit 13 of in_rest stuck at 0 at the input of its inversion (line 158),
# bit 0 of order_entry[9] inverted where slot 9 feeds in_second_entry (line
# 178), and bit 6 of ~in_marks stuck at 0 (line 156).
SRU_QUEUE_EDIT_top-s4-158 := $(SRU_QUEUE_RENAME);158s/(~in_rest + 16'd1)/(~(in_rest \& 16'hDFFF) + 16'd1)/
SRU_QUEUE_EDIT_top-s4-178 := $(SRU_QUEUE_RENAME);178s/in_second\[s\] ? order_entry\[s\] : 4'd0/in_second[s] ? (s == 9 ? order_entry[s] ^ 4'd1 : order_entry[s]) : 4'd0/
SRU_QUEUE_EDIT_eco-s2-156 := $(SRU_QUEUE_RENAME);156s/(~in_marks + 16'd1)/((~in_marks \& 16'hFFBF) + 16'd1)/

# The fault holds bit 0 of ~in_marks at 0, which loses the input head
# whenever slot 0 holds an expected word.
SRU_QUEUE_EDIT_fault := $(SRU_QUEUE_RENAME);156s/(~in_marks + 16'd1)/((~in_marks \& 16'hFFFE) + 16'd1)/

# $(call sru_queue_copy,FOLDER,MUTANT)
sru_queue_copy = rm -rf $(1) && mkdir -p $(1) && \
  cp $(CLOCK_GATE_RTL) rtl/emu_sru.sv formal/sru_queue_miter.sv formal/sru_queue.sby $(1) && \
  formal/mutant_copy.sh rtl/emu_sru.sv $(1)/emu_sru_mutant.sv 2 "$(SRU_QUEUE_EDIT_$(2))"

sru-queue-proof: $(addprefix sru-queue-,$(SRU_QUEUE_CASES))

$(addprefix sru-queue-,$(SRU_QUEUE_CASES)): sru-queue-%:
	$(call sru_queue_copy,$(FORMAL)/sru_queue/$*,$*)
	cd $(FORMAL)/sru_queue/$* && $(SBY) -f sru_queue.sby
	grep -q '^PASS' $(FORMAL)/sru_queue/$*/sru_queue/status
	grep -q 'engine_0 (abc pdr) returned PASS' $(FORMAL)/sru_queue/$*/sru_queue/logfile.txt

sru-queue-proof-fault:
	$(call sru_queue_copy,$(FORMAL)/sru_queue/fault,fault)
	cd $(FORMAL)/sru_queue/fault && { $(SBY) -f sru_queue.sby; test $$? = 2; }
	grep -q '^FAIL' $(FORMAL)/sru_queue/fault/sru_queue/status
	grep -q 'counterexample trace: ' $(FORMAL)/sru_queue/fault/sru_queue/logfile.txt
	grep -q 'failed assertion sru_queue_miter\.[a-z_]*_equal at .* step ' $(FORMAL)/sru_queue/fault/sru_queue/logfile.txt

# FILE ROW CLOCK MITERS
# The cluster is compared with a copy in which the clock at the gate of one
# file row is inverted. Scan is off, and every operand of a valid op that
# names an entry finds it written since the last core reset, as the plan
# requires of programs. Each case compares the control outputs and one lane
# of gw_data, and is named by the row and the lane, as in row3-lane0.
NETFILE_CLOCK_ROWS := 3 35
NETFILE_CLOCK_LANES ?= $(shell seq 0 63)
NETFILE_CLOCK_CASES := $(foreach row,$(NETFILE_CLOCK_ROWS),$(addprefix row$(row)-lane,$(NETFILE_CLOCK_LANES)))
NETFILE_CLOCK_RENAME := 2s/^module emu_cluster \#(/module emu_cluster_mutant \#(/;217s/^  emu_netfile \#(/  emu_netfile_mutant \#(/

.PHONY: netfile-clock-proof netfile-clock-proof-fault $(addprefix netfile-clock-,$(NETFILE_CLOCK_CASES))

NETFILE_CLOCK_EDIT_row = 2s/^module emu_netfile \#(/module emu_netfile_mutant \#(/;36s/^      .clk     (clk),$$/      .clk     (row == $(1) ? !clk : clk),/

# $(call netfile_clock_copy,FOLDER,ROW,LANE)
netfile_clock_copy = rm -rf $(1) && mkdir -p $(1) && \
  cp $(CLOCK_GATE_RTL) rtl/emu_eval.sv rtl/emu_netfile.sv formal/netfile_clock_miter.sv $(1) && \
  sed 's/^chparam -set LANE 0 /chparam -set LANE $(3) /' formal/netfile_clock.sby > $(1)/netfile_clock.sby && \
  grep -q '^chparam -set LANE $(3) ' $(1)/netfile_clock.sby && \
  formal/strip_assertions.sh rtl/emu_cluster.sv $(1)/emu_cluster.sv "LATENCY CHECKS" && \
  formal/mutant_copy.sh $(1)/emu_cluster.sv $(1)/emu_cluster_mutant.sv 2 "$(NETFILE_CLOCK_RENAME)" && \
  formal/mutant_copy.sh rtl/emu_netfile.sv $(1)/emu_netfile_mutant.sv 2 "$(call NETFILE_CLOCK_EDIT_row,$(2))"

netfile-clock-proof: $(addprefix netfile-clock-,$(NETFILE_CLOCK_CASES))

$(addprefix netfile-clock-,$(NETFILE_CLOCK_CASES)): netfile-clock-%:
	$(call netfile_clock_copy,$(FORMAL)/netfile_clock/$*,$(patsubst row%,%,$(firstword $(subst -, ,$*))),$(patsubst lane%,%,$(lastword $(subst -, ,$*))))
	cd $(FORMAL)/netfile_clock/$* && $(SBY) -f netfile_clock.sby
	grep -q '^PASS' $(FORMAL)/netfile_clock/$*/netfile_clock/status
	grep -q 'engine_0 (abc pdr) returned PASS' $(FORMAL)/netfile_clock/$*/netfile_clock/logfile.txt

# The fault drops the program rule from the miter, so that a program may
# read row 3 after a core reset that fell between the mutant's early write
# and the rising edge.
netfile-clock-proof-fault:
	$(call netfile_clock_copy,$(FORMAL)/netfile_clock/fault,3,0)
	cd $(FORMAL)/netfile_clock/fault && sed -i 's/^      assume (&defined);$$/      assume (1'"'"'b1);/' netfile_clock_miter.sv && \
	  test "$$(diff $(CURDIR)/formal/netfile_clock_miter.sv netfile_clock_miter.sv | grep -c '^>')" = 1
	cd $(FORMAL)/netfile_clock/fault && { $(SBY) -f netfile_clock.sby; test $$? = 2; }
	grep -q '^FAIL' $(FORMAL)/netfile_clock/fault/netfile_clock/status
	grep -q 'counterexample trace: ' $(FORMAL)/netfile_clock/fault/netfile_clock/logfile.txt
	grep -q 'failed assertion netfile_clock_miter\.write_data_equal at .* step ' $(FORMAL)/netfile_clock/fault/netfile_clock/logfile.txt
