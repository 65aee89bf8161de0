# SIMULATION INPUTS
# Netlists run on the kit's functional models, with one unit of delay in
# the flops so that a clock tree of zero-delay buffers cannot race the data.
KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM).v
NETLIST_DEFINES := FUNCTIONAL UNIT_DELAY=\#1
RTL_DEFINES := FUNCTIONAL UNIT_DELAY=
SIMULATION_SECONDS ?= 1800

cluster_MODELS := $(KIT_MODELS)
top_MODELS := $(SRAM_MODEL) $(KIT_MODELS)

# The top is laid out around the cluster's views, so its clusters run on
# the cluster netlist of the stage that the views come from.
cluster_BLOCK_NETLISTS :=
top_BLOCK_NETLISTS := emu_cluster=$(BUILD)/emu_cluster/$(cluster_VIEW_STAGE)/emu_cluster.v
block_files = $(foreach block,$($(1)_BLOCK_NETLISTS),$(word 2,$(subst =, ,$(block))))

need_files = for file in $(1); do [ -f $$file ] || { echo "FAIL $$file is missing"; exit 1; }; done

# SCAN SHIFT
# $(call scan_shift,LEVEL,NETLIST,FOLDER) traces the chains of NETLIST and
# shifts through all of them at once. The lengths go to the testbench as
# plusargs. Only a run that ends with SCAN PASS passes.
SCAN_STAGE ?= final
SCAN := $(BUILD)/scan
cluster_SCAN_DEFINES :=
top_SCAN_DEFINES := SCAN_TOP

scan_shift = mkdir -p $(3) && rm -f $(3)/chains $(3)/simulation.out && $(call need_files,$(2) $(call block_files,$(1))) && \
  tclsh scripts/scan_chains.tcl $(2) $($(1)_BLOCK_NETLISTS) > $(3)/chains 2> $(3)/chains.err || \
    { cat $(3)/chains.err; echo "FAIL the chains of $(2) cannot be traced"; exit 1; }; \
  cat $(3)/chains; \
  timeout $(SIMULATION_SECONDS) $(call simulate_cells,tb/emu_scan_tb.sv $(2) $(call block_files,$(1)),$($(1)_MODELS),emu_scan_tb,$(NETLIST_DEFINES) $($(1)_SCAN_DEFINES),$$(awk '{printf "+length%d=%d ", $$2, $$3}' $(3)/chains)) \
    > $(3)/simulation.out 2>&1; \
  status=$$?; \
  grep -E '^(SCAN |FATAL|ERROR|.*error:)' $(3)/simulation.out || tail -n 20 $(3)/simulation.out; \
  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(3)/simulation.out

.PHONY: $(LEVELS:%=%-scan-shift) scan-shift-faults
$(LEVELS:%=%-scan-shift): %-scan-shift:
	@start=$$(date +%s); \
	( $(call scan_shift,$*,$(BUILD)/$($*_NAME)/$(SCAN_STAGE)/$($*_NAME).v,$(SCAN)/$*) ); status=$$?; \
	grep '^chain' $(SCAN)/$*/simulation.out 2> /dev/null | grep -v 'all correct'; \
	echo "$*-scan-shift: $(SCAN_STAGE) netlist, $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

# SCAN FAULTS
# Each fault is written into a copy of a netlist by
# tests/cases/faults/scan_netlist.tcl, and the shift must fail on the copy
# with the line given here. The crossed chains must show each other's
# stream, and a core reset that follows a chain flop must spoil every
# chain but the pclk one.
cluster_SCAN_FAULT := crossed
cluster_SCAN_FAULT_SHOWS := chain  0: .* delivers the stream of chain 1
top_SCAN_FAULT := reset
top_SCAN_FAULT_SHOWS := SCAN FAIL: 16 of 17 chains

scan_fault = folder=$(SCAN)/fault-$(1); mkdir -p $$folder; \
  if ! tclsh tests/cases/faults/scan_netlist.tcl $($(1)_SCAN_FAULT) $(BUILD)/$($(1)_NAME)/$(SCAN_STAGE)/$($(1)_NAME).v \
      $$folder/$($(1)_NAME).v $($(1)_BLOCK_NETLISTS) > $$folder/inject.out 2>&1; then \
    cat $$folder/inject.out; echo "$(1) $($(1)_SCAN_FAULT): not injected"; missed=$$((missed + 1)); \
  else \
    cat $$folder/inject.out; \
    if ( $(call scan_shift,$(1),$$folder/$($(1)_NAME).v,$$folder) ) > $$folder/check.out 2>&1; then \
      echo "$(1) $($(1)_SCAN_FAULT): the shift passed"; missed=$$((missed + 1)); \
    elif grep -E '$($(1)_SCAN_FAULT_SHOWS)' $$folder/simulation.out; then \
      echo "$(1) $($(1)_SCAN_FAULT): failed as expected"; \
    else \
      cat $$folder/check.out; echo "$(1) $($(1)_SCAN_FAULT): failed for another reason"; missed=$$((missed + 1)); \
    fi; \
  fi;

scan-shift-faults:
	@missed=0; $(foreach level,$(LEVELS),$(call scan_fault,$(level))) \
	  echo "scan faults: $$missed missed"; [ $$missed -eq 0 ]

# FOUR-STATE CHECK
# The top runs from an unknown state through both resets, idle cycles and
# traffic, on its RTL or on its netlist of XCHECK_STAGE with the cluster
# netlists. Only a run that ends with XCHECK PASS passes. XCHECK_RTL and
# XCHECK_BENCH can name patched copies of the sources.
XCHECK_STAGE ?= final
XCHECK := $(BUILD)/xcheck
XCHECK_RTL ?= $(top_RTL)
XCHECK_BENCH ?= tb/emu_ref_pkg.sv tb/emu_xcheck_tb.sv

# $(call xcheck,FOLDER,SOURCES,DEFINES)
xcheck = mkdir -p $(1) && $(call need_files,$(2)) && \
  timeout $(SIMULATION_SECONDS) $(call simulate_cells,$(2),$(top_MODELS),emu_xcheck_tb,$(3)) > $(1)/simulation.out 2>&1; \
  status=$$?; \
  grep -E '^(XCHECK|FATAL|ERROR|.*error:)' $(1)/simulation.out || tail -n 20 $(1)/simulation.out; \
  [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(1)/simulation.out

xcheck_netlist := $(BUILD)/emu_top/$(XCHECK_STAGE)/emu_top.v $(call block_files,top)

.PHONY: xcheck xcheck-netlist xcheck-faults
xcheck:
	@start=$$(date +%s); ( $(call xcheck,$(XCHECK)/rtl,$(XCHECK_BENCH) $(XCHECK_RTL),$(RTL_DEFINES)) ); status=$$?; \
	echo "xcheck: RTL, $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; exit $$status

xcheck-netlist:
	@start=$$(date +%s); ( $(call xcheck,$(XCHECK)/netlist,$(XCHECK_BENCH) $(xcheck_netlist),$(NETLIST_DEFINES)) ); status=$$?; \
	echo "xcheck-netlist: $(XCHECK_STAGE) netlist, $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; exit $$status

# XCHECK FAULT
# A copy of the SRU whose response valid has no reset value must fail the
# check on that output.
XCHECK_FAULT_FILE := rtl/emu_sru.sv
XCHECK_FAULT_REGISTER := dma_resp_valid

xcheck-faults:
	@folder=$(XCHECK)/fault-no-reset; mkdir -p $$folder; \
	tclsh tests/cases/faults/no_reset.tcl $(XCHECK_FAULT_FILE) $(XCHECK_FAULT_REGISTER) $$folder/$(notdir $(XCHECK_FAULT_FILE)) || exit 1; \
	if ( $(call xcheck,$$folder,$(XCHECK_BENCH) $(filter-out $(XCHECK_FAULT_FILE),$(top_RTL)) $$folder/$(notdir $(XCHECK_FAULT_FILE)),$(RTL_DEFINES)) ) > $$folder/check.out 2>&1; then \
	  echo "xcheck fault: the check passed"; exit 1; \
	fi; \
	grep -E '^XCHECK $(XCHECK_FAULT_REGISTER) unknown at [0-9]+ edges' $$folder/simulation.out || \
	  { cat $$folder/check.out; echo "xcheck fault: failed for another reason"; exit 1; }; \
	echo "xcheck fault: failed as expected"
