# The benches' runs in the four-state simulator, beside sign-off's two-state
# build. Every run of a design's bench must end in BENCH PASS.
BENCH_KIT := $(PDK_ROOT)/sky130A/libs.ref
BENCH_MODELS := $(BENCH_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(BENCH_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
  $(BENCH_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
BENCH_RUNS := $(BUILD)/bench-four-state

# TOP BENCH
# BENCH_FILES lists the sources, which a patched copy can replace.
BENCH_DESIGN ?= designs/emu_top.json
BENCH_FILES ?= tb/files.f

# CLUSTER BENCH
# The sources are those of the design description. CLUSTER_BENCH_DUT can
# name a bad copy of the cluster's RTL.
CLUSTER_BENCH_DESIGN ?= designs/emu_cluster.json
CLUSTER_BENCH_DUT ?= rtl/emu_cluster.sv

# $(call bench_four_state,NAME,DESIGN,LIST) runs every run of the bench of
# DESIGN on the sources that the command LIST prints, one a line. Each call
# works in a new folder under $(BENCH_RUNS) and never empties another's,
# because two calls that share a folder write and judge each other's logs.
# The sources are fingerprinted before the first run and checked after the
# last, so that a file edited meanwhile fails the call.
define bench_four_state
	@mkdir -p $(BENCH_RUNS)
	@folder=$$(mktemp -d $(BENCH_RUNS)/$(1).XXXXXX) && \
	python3 scripts/bench_design.py $(2) runs > $$folder/runs.txt && \
	$(3) > $$folder/files.f && \
	sha256sum $(2) $$(cat $$folder/files.f) > $$folder/sources.sha256 || exit 1; \
	top=$$(python3 scripts/bench_design.py $(2) top); \
	period=$$(python3 scripts/bench_design.py $(2) period); \
	echo "$(1): $$(wc -l < $$folder/runs.txt) runs of $$top, logs in $$folder"; \
	begin=$$(date +%s); \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$$folder/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout $(SIMULATION_SECONDS) $(call simulate_cells,-f $$folder/files.f,$(BENCH_MODELS),$$top,FUNCTIONAL UNIT_DELAY=,$$args +period_ns=$$period) \
	    < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	  last=$$(grep -v -E '$(simulator_notes)|^ *$$' $$log | tail -n 1); \
	  verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "PASS $$name, $$seconds s"; \
	  else \
	    echo "FAIL $$name, $$seconds s, exit status $$status, $${verdict:-no BENCH line}"; \
	  fi | tee -a $$folder/summary.txt; \
	done < $$folder/runs.txt; \
	sha256sum --quiet -c $$folder/sources.sha256 > /dev/null 2>&1 || \
	  echo "FAIL sources changed during the runs: $$(sha256sum -c $$folder/sources.sha256 2> /dev/null | sed -n 's/: FAILED.*//p' | tr '\n' ' ')" \
	    | tee -a $$folder/summary.txt; \
	failed=$$(grep -c '^FAIL' $$folder/summary.txt); \
	echo "$(1): $$(grep -c '^PASS' $$folder/summary.txt) passed, $$failed failed, $$(( $$(date +%s) - begin )) s"; \
	[ $$failed -eq 0 ]
endef

.PHONY: bench-four-state cluster-bench-four-state cluster-bench-four-state-faults
bench-four-state:
	$(call bench_four_state,emu_top,$(BENCH_DESIGN),cat $(BENCH_FILES))

cluster-bench-four-state:
	$(call bench_four_state,emu_cluster,$(CLUSTER_BENCH_DESIGN),python3 scripts/bench_design.py $(CLUSTER_BENCH_DESIGN) sources | sed 's#^rtl/emu_cluster.sv$$#$(CLUSTER_BENCH_DUT)#')

# FAULT
# A copy of the cluster whose op register valid has no reset value must fail
# the three reset runs on the bench's own BENCH FAIL, and no other run.
CLUSTER_BENCH_FAULT := tests/cases/faults/emu_cluster_no_op_valid_reset.sv
CLUSTER_BENCH_FAULT_FAILS := test=reset,seed=4 test=reset_short,seed=5 test=reset_pulse,seed=9

cluster-bench-four-state-faults:
	@output=$$($(MAKE) --no-print-directory CLUSTER_BENCH_DUT=$(CLUSTER_BENCH_FAULT) cluster-bench-four-state 2>&1); \
	echo "$$output"; \
	failed=$$(echo "$$output" | sed -n 's/^FAIL \([^ ]*\), .* BENCH FAIL.*/\1/p' | sort | tr '\n' ' '); \
	expected=$$(echo $(CLUSTER_BENCH_FAULT_FAILS) | tr ' ' '\n' | sort | tr '\n' ' '); \
	if [ "$$failed" = "$$expected" ] && [ $$(echo "$$output" | grep -c '^FAIL') -eq $(words $(CLUSTER_BENCH_FAULT_FAILS)) ]; then \
	  echo "cluster bench fault: failed as expected"; \
	else \
	  echo "cluster bench fault: expected $$expected on BENCH FAIL, got $$failed"; exit 1; \
	fi
