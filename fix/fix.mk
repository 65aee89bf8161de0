# RELEASE 2.0.1: CSR HANDSHAKE FIX
# The derivative's sources are the 1.1 copies with the patches of fix/
# applied, in $(FIX)/src. They are synthesized alone, and the ECO stage of
# release 1.1 replaces the CSR's cones on a copy of the routed derivative,
# so that every other cell and wire of 2.0 stays as it was and make still
# rebuilds 2.0 byte for byte. $(FIX) links the cluster's and the macros'
# folders, so that the project's own checks run with BUILD=$(FIX).
FIX := $(BUILD)/fix
FIX_SRC := $(FIX)/src
FIX_PATCHES := fix/rtl.patch fix/tb.patch
FIX_START := $(BUILD)/derivative/emu_top/final/emu_top.odb
FIX_SETTINGS := flow/emu_top_compact/fix.tcl
FIX_SDC := constraints/emu_top_fix.sdc
fix_RTL := $(addprefix $(FIX_SRC)/,$(top_RTL))

.PHONY: fix fix-src fix-synth fix-final fix-picture fix-equivalence
fix: fix-final fix-picture

fix-src: $(FIX_SRC)/stamp
$(FIX_SRC)/stamp: FORCE
	$(call run_stage,fix sources,2.0.1,rm -rf $(FIX_SRC)/rtl $(FIX_SRC)/tb $(FIX_SRC)/designs && \
	  mkdir -p $(FIX_SRC)/designs && cp -r rtl tb $(FIX_SRC) && cp designs/emu_top.json $(FIX_SRC)/designs && \
	  $(foreach patch,$(ECO_PATCHES) $(FIX_PATCHES),patch -d $(FIX_SRC) -p1 --no-backup-if-mismatch < $(patch) &&) \
	  sed -i 's#"\(rtl\|tb\)/#"$(FIX_SRC)/\1/#' $(FIX_SRC)/designs/emu_top.json && \
	  sed 's#^\(rtl\|tb\)/#$(FIX_SRC)/\1/#' $(FIX_SRC)/tb/files.f > $(FIX_SRC)/files.f && \
	  ln -sfn ../emu_cluster $(FIX)/emu_cluster && ln -sfn ../macros $(FIX)/macros,\
	  $(ECO_PATCHES) $(FIX_PATCHES) flow/stamp.sh rtl/*.sv tb/* designs/emu_top.json)

fix-synth: $(FIX)/emu_top/synth/stamp
$(FIX)/emu_top/synth/stamp: $(FIX_SRC)/stamp $(top_NEEDS) FORCE
	$(call run_stage,fix synth,$(EMU_MODE),$(call synth_env,top) SYNTH_OUT=$(@D) SYNTH_RTL="$(fix_RTL)" $(synthesize),\
	  $(synth_SCRIPTS) $(fix_RTL) $(top_SDC) $(subst CORNER,$(SETUP_CORNER),$(call layout_libs,top,synth)))

# ECO STAGE
# The script of release 1.1 with the derivative's settings, started from
# the routed derivative. Only the CSR's registers change.
fix-final: $(FIX)/emu_top/final/stamp
$(FIX)/emu_top/final/stamp: $(FIX)/emu_top/synth/stamp $(BUILD)/derivative/emu_top/final/stamp FORCE
	$(call run_stage,fix final,$(EMU_MODE),EMU_ECO_START=$(FIX_START) EMU_ECO_NETLIST=$(FIX)/emu_top/synth/emu_top.v \
	  EMU_ECO_LOG=$(@D)/eco.log $(call layout_env,top,final) EMU_BUILD=$(FIX)/emu_top EMU_SDC=$(FIX_SDC) \
	  EMU_SETTINGS='source $(FIX_SETTINGS)' $(call layout,eco/emu_top_eco.tcl,$(@D)/eco.log) && \
	  $(call gds,top,$(@D)),$(eco_SCRIPTS) $(derivative_SCRIPTS) $(FIX_SETTINGS) flow/gds.py $(call level_files,emu_top,final) $(top_SDC) $(FIX_SDC) \
	  $(top_MACRO_GDS) $(FIX_START) $(FIX)/emu_top/synth/emu_top.v)

fix-picture: $(FIX)/emu_top/picture/stamp
$(FIX)/emu_top/picture/stamp: $(FIX)/emu_top/final/stamp FORCE
	$(call run_stage,fix picture,final,$(call picture,top,$(FIX)/emu_top/final,$(@D)),flow/picture.py flow/stamp.sh \
	  $(FIX)/emu_top/final/emu_top.def)

fix-equivalence: $(FIX)/emu_top/equivalence/stamp
$(FIX)/emu_top/equivalence/stamp: $(FIX)/emu_top/final/stamp FORCE
	$(call run_stage,fix equivalence,final,$(call equivalence,$(@D)/work,emu_top,$(FIX)/emu_top/final/emu_top.v,\
	  $(FIX)/emu_top/synth/stages,$(abspath $(call liberty_at,top,$(SETUP_CORNER))),$(top_BLACKBOXES),$(top_CLOCKS),$(fix_RTL),\
	  $(top_EQUIVALENCE)),$(COMMON) $(fix_RTL) $(call liberty_at,top,$(SETUP_CORNER)) $(FIX)/emu_top/final/emu_top.v)

# OWN CHECKS
# Those of the derivative, on the ECO'd database with the fixed sources,
# and the top bench's runs in the four-state simulator.
FIX_CHECKS := top-scan-shift top-check-floorplan flat-timing clock-tree-check xcheck-netlist bus-plan-check bench-four-state xcheck
fix_check_settings = BUILD=$(FIX) CHECK_STAGE=final TOP_VIEWS=$(HANDOFF)/emu_top_compact/emu_top_CORNER.lib top_SDC=$(FIX_SDC) \
  EMU_SETTINGS='source $(FIX_SETTINGS)' XCHECK_RTL="$(fix_RTL)" \
  XCHECK_BENCH="$(addprefix $(FIX_SRC)/,$(XCHECK_BENCH))" BENCH_DESIGN=$(FIX_SRC)/designs/emu_top.json \
  BENCH_FILES=$(FIX_SRC)/files.f $(derivative_bus_plan)

.PHONY: fix-checks $(FIX_CHECKS:%=fix-%) fix-bench-fault
$(FIX_CHECKS:%=fix-%): fix-%: $(FIX_SRC)/stamp
	@$(MAKE) --no-print-directory $(fix_check_settings) $*

fix-checks:
	@failed=; \
	for check in $(FIX_CHECKS:%=fix-%); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAILED"; failed="$$failed $$check"; }; \
	done; \
	[ -z "$$failed" ] || echo "failed:$$failed"; \
	echo "fix-checks: $$(( $(words $(FIX_CHECKS)) - $$(echo $$failed | wc -w) )) passed, $$(echo $$failed | wc -w) failed"; \
	[ -z "$$failed" ]

# FAULT
# The run that holds the fix's test must fail on the 1.1 CSR, on the
# bench's own BENCH FAIL and on the answer_stable assertion, in a copy of
# the fixed sources with the 1.1 CSR and that assertion put back. The 1.1
# CSR has no clean flag, takes the answer wherever it sees ack, and answers
# with an error flag as well.
FIX_TEST := +test=reset_short +seed=12
FIX_FAULT := $(FIX)/fault
fix-bench-fault: $(FIX_SRC)/stamp
	rm -rf $(FIX_FAULT) && mkdir -p $(FIX_FAULT) && cp -r $(FIX_SRC)/rtl $(FIX_SRC)/tb $(FIX_SRC)/designs $(FIX_FAULT)
	patch -d $(FIX_FAULT) -p1 -R --no-backup-if-mismatch < fix/rtl.patch
	python3 -c 'import sys; fixed = open(sys.argv[1]).read(); start = fixed.index("  // ANSWER STABILITY"); \
	  end = fixed.index("  // Core registers;"); old = open(sys.argv[2]).read(); assert old.count("  // Core registers;") == 1; \
	  assertion = fixed[start:end].replace("waiting && ack_pclk && clean", "waiting && ack_pclk") \
	  .replace("ack_rdata == $$past(ack_rdata)", "ack_rdata == $$past(ack_rdata) && ack_error == $$past(ack_error)"); \
	  assert "ack_error ==" in assertion; \
	  open(sys.argv[2], "w").write(old.replace("  // Core registers;", assertion + "  // Core registers;"))' \
	  $(FIX_SRC)/rtl/emu_csr.sv $(FIX_FAULT)/rtl/emu_csr.sv
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); runs = [r for r in d["bench"]["plusargs"] if r == sys.argv[2]]; \
	  assert runs, "no run " + sys.argv[2]; d["bench"]["plusargs"] = runs; json.dump(d, open(sys.argv[1], "w"), indent=2)' \
	  $(FIX_FAULT)/designs/emu_top.json '$(FIX_TEST)'
	sed -i 's#$(FIX_SRC)/#$(FIX_FAULT)/#g' $(FIX_FAULT)/designs/emu_top.json
	sed 's#^\(rtl\|tb\)/#$(FIX_FAULT)/\1/#' $(FIX_FAULT)/tb/files.f > $(FIX_FAULT)/files.f
	@output=$$($(MAKE) --no-print-directory BENCH_DESIGN=$(FIX_FAULT)/designs/emu_top.json BENCH_FILES=$(FIX_FAULT)/files.f \
	  bench-four-state 2>&1); \
	echo "$$output"; \
	folder=$$(echo "$$output" | sed -n 's/.*logs in \(.*\)$$/\1/p'); \
	asserts=$$(cat $$folder/test=reset_short,seed=12.log 2>/dev/null | grep -c 'answer_stable'); \
	echo "answer_stable failures: $$asserts"; \
	if echo "$$output" | grep -q '^FAIL test=reset_short,seed=12, .* BENCH FAIL' && \
	  [ $$(echo "$$output" | grep -c '^FAIL') -eq 1 ] && [ $$asserts -gt 0 ]; then \
	  echo "fix test: failed on the 1.1 CSR, as it must"; \
	else \
	  echo "fix test: did not fail on the 1.1 CSR with BENCH FAIL and the assertion"; exit 1; \
	fi
