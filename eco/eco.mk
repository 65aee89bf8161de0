# RELEASE 1.1 ECO
# The RTL and testbench of release 1.1 are the 1.0 files with the patches of
# eco/ applied, in copies under $(ECO)/src. The ECO stage edits the routed
# 1.0 top, so rtl/, tb/ and the 1.0 flow stay as released and make still
# rebuilds the 1.0 databases. $(ECO) also links the cluster's and the
# macros' folders of the 1.0 build, so that the project's own checks run on
# the ECO'd top with BUILD=$(ECO).
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_START := $(BUILD)/emu_top/final/emu_top.odb
eco_RTL := $(addprefix $(ECO_SRC)/,$(top_RTL))
eco_SCRIPTS := $(LAYOUT_COMMON) flow/lib/scan.tcl eco/emu_top_eco.tcl eco/eco_cones.py

.PHONY: eco eco-src eco-synth eco-final eco-picture eco-equivalence
eco: eco-final eco-picture

# SOURCES
# The design description of the top is copied with its RTL, testbench and
# model paths moved into the copy.
eco-src: $(ECO_SRC)/stamp
$(ECO_SRC)/stamp: FORCE
	$(call run_stage,eco sources,1.1,rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/designs && \
	  mkdir -p $(ECO_SRC)/designs && cp -r rtl tb $(ECO_SRC) && cp designs/emu_top.json $(ECO_SRC)/designs && \
	  $(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(patch) &&) \
	  sed -i 's#"\(rtl\|tb\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/designs/emu_top.json && \
	  ln -sfn ../emu_cluster $(ECO)/emu_cluster && ln -sfn ../macros $(ECO)/macros,$(ECO_PATCHES) flow/stamp.sh rtl/*.sv tb/* designs/emu_top.json)

# SYNTHESIS
eco-synth: $(ECO)/emu_top/synth/stamp
$(ECO)/emu_top/synth/stamp: $(ECO_SRC)/stamp $(top_NEEDS) FORCE
	$(call run_stage,eco synth,$(EMU_MODE),$(call synth_env,top) SYNTH_OUT=$(@D) SYNTH_RTL="$(eco_RTL)" $(synthesize),$(synth_SCRIPTS) $(eco_RTL) $(top_SDC) $(subst CORNER,$(SETUP_CORNER),$(call layout_libs,top,synth)))

# ECO STAGE
# The functional change, scan, clock, incremental routing, antennas, fill
# and extraction on a copy of the 1.0 top's final database, then the GDS.
eco-final: $(ECO)/emu_top/final/stamp
$(ECO)/emu_top/final/stamp: $(ECO)/emu_top/synth/stamp $(BUILD)/emu_top/final/stamp FORCE
	$(call run_stage,eco final,$(EMU_MODE),EMU_ECO_START=$(ECO_START) EMU_ECO_NETLIST=$(ECO)/emu_top/synth/emu_top.v EMU_ECO_LOG=$(@D)/eco.log \
	  $(call layout_env,top,final) EMU_BUILD=$(ECO)/emu_top $(call layout,eco/emu_top_eco.tcl,$(@D)/eco.log) && \
	  $(call gds,top,$(@D)),$(eco_SCRIPTS) flow/gds.py $(call level_files,emu_top,final) $(top_SDC) $(top_MACRO_GDS) \
	  $(ECO_START) $(ECO)/emu_top/synth/emu_top.v)

eco-picture: $(ECO)/emu_top/picture/stamp
$(ECO)/emu_top/picture/stamp: $(ECO)/emu_top/final/stamp FORCE
	$(call run_stage,eco picture,final,$(call picture,top,$(ECO)/emu_top/final,$(@D)),flow/picture.py flow/stamp.sh $(ECO)/emu_top/final/emu_top.def)

# EQUIVALENCE
# The ECO'd netlist against the patched RTL, with the resynthesized
# netlist's stages as hints.
eco-equivalence: $(ECO)/emu_top/equivalence/stamp
$(ECO)/emu_top/equivalence/stamp: $(ECO)/emu_top/final/stamp FORCE
	$(call run_stage,eco equivalence,final,$(call equivalence,$(@D)/work,emu_top,$(ECO)/emu_top/final/emu_top.v,$(ECO)/emu_top/synth/stages,$(abspath $(call liberty_at,top,$(SETUP_CORNER))),$(top_BLACKBOXES),$(top_CLOCKS),$(eco_RTL),$(top_EQUIVALENCE)),$(COMMON) $(eco_RTL) $(call liberty_at,top,$(SETUP_CORNER)) $(ECO)/emu_top/final/emu_top.v)

# OWN CHECKS OF RELEASE 1.1
# Each check runs in a make of its own with BUILD=$(ECO), where the cluster
# and the macros are those of 1.0. The checks build nothing, so a missing
# result fails them. The floorplan is checked on the final database, since
# the ECO has no placement stage. Flat timing compares the top's 1.1 hand-off
# views, and the four-state checks read the patched copies of the sources.
ECO_CHECKS := top-scan-shift top-check-floorplan flat-timing clock-tree-check bus-plan-check \
  xcheck-netlist xcheck bench-four-state
eco_check_settings = BUILD=$(ECO) CHECK_STAGE=final TOP_VIEWS=$(HANDOFF)/emu_top/emu_top_CORNER.lib \
  XCHECK_RTL="$(eco_RTL)" XCHECK_BENCH="$(addprefix $(ECO_SRC)/,$(XCHECK_BENCH))" \
  BENCH_DESIGN=$(ECO_SRC)/designs/emu_top.json BENCH_FILES=$(ECO_SRC)/files.f

.PHONY: eco-checks $(ECO_CHECKS:%=eco-%)
$(ECO_CHECKS:%=eco-%): eco-%:
	@$(MAKE) --no-print-directory $(eco_check_settings) $*

# The copied tb/files.f still names rtl/ and tb/, so the bench reads a list
# with the copy's paths. The copies are renewed first, because these checks
# would otherwise run a bench or RTL edited since the last eco-src as it was
# then.
eco-bench-four-state eco-xcheck eco-xcheck-netlist: $(ECO_SRC)/files.f
$(ECO_SRC)/files.f: $(ECO_SRC)/stamp
	sed 's#^\(rtl\|tb\)/#$(ECO_SRC)/\1/#' $(ECO_SRC)/tb/files.f > $@

eco-checks:
	@failed=; \
	for check in $(ECO_CHECKS:%=eco-%); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAILED"; failed="$$failed $$check"; }; \
	done; \
	[ -z "$$failed" ] || echo "failed:$$failed"; \
	echo "eco-checks: $$(( $(words $(ECO_CHECKS)) - $$(echo $$failed | wc -w) )) passed, $$(echo $$failed | wc -w) failed"; \
	[ -z "$$failed" ]

# FROZEN EXCEPTIONS
# The sign-off configuration of the ECO names every cell that the ECO
# removes or adds to the clock tree. The list is written from the ECO
# stage's edits and committed, so that sign-off holds a rerun of the ECO
# to the same change.
ECO_FROZEN := signoff/emu_top_eco.frozen.toml
.PHONY: eco-frozen-except
eco-frozen-except: $(ECO)/emu_top/final/stamp
	python3 eco/frozen_except.py $(ECO)/emu_top/final/eco_edits.tcl $(ECO)/emu_top/final/eco_branches.rpt $(ECO_FROZEN)
