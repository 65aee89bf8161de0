# COMPACT DERIVATIVE
# Trials of emu_top_compact: the release 1.1 top (the patched RTL, as the
# ECO's synthesis gives it) in a smaller outline, with the 1.0 cluster's
# views. Each trial is a settings file, flow/emu_top_compact/trial_NAME.tcl,
# read after the 1.x top's settings, and runs from the floorplan to global
# routing in $(BUILD)/compact/NAME. The trials judge the outline, so they
# stop before the clock tree.
COMPACT_TRIAL ?= c
COMPACT_TRIALS := a b c d
COMPACT = $(BUILD)/compact/$(COMPACT_TRIAL)
compact_SCRIPTS := $(LAYOUT_COMMON) flow/emu_top_compact/setup.tcl flow/emu_top_compact/trial_$(COMPACT_TRIAL).tcl \
  flow/emu_top_compact/trial_b.tcl flow/emu_top_compact/trial_c.tcl flow/emu_top_compact/derivative.tcl \
  $(filter-out $(addprefix flow/emu_top/,$(OWN)),$(wildcard flow/emu_top/*.tcl))
# As in the 1.x flow, the global route is timed with the cluster's budget
# views, so that each leg into a cluster is held to its share of the cycle.
compact_env = EMU_LEVEL=emu_top EMU_STAGE=$(1) EMU_BUILD=$(COMPACT)/emu_top EMU_SDC=$(top_SDC) \
  EMU_MACRO_LEFS="$(top_MACRO_LEFS)" EMU_MACRO_LIBS="$(if $(filter global_route,$(1)),$(top_LAYOUT_MACRO_LIBS),$(top_MACRO_LIBS))" \
  EMU_SETTINGS='source flow/emu_top_compact/trial_$(COMPACT_TRIAL).tcl'

.PHONY: compact compact-synth compact-floorplan compact-place compact-global-route compact-picture compact-early compact-reference compact-trials \
  compact-bound-trials
compact: compact-global-route compact-picture

# The netlist is that of the ECO's synthesis, from the same script and the
# patched RTL.
compact-synth: $(COMPACT)/emu_top/synth/stamp
$(COMPACT)/emu_top/synth/stamp: $(ECO)/emu_top/synth/stamp FORCE
	$(call run_stage,compact $(COMPACT_TRIAL) synth,1.1,mkdir -p $(COMPACT)/emu_top/synth && \
	  cp $(ECO)/emu_top/synth/emu_top.v $(COMPACT)/emu_top/synth/emu_top.v && \
	  ln -sfn $(abspath $(MACROS)) $(COMPACT)/macros,$(ECO)/emu_top/synth/emu_top.v)

compact-floorplan: $(COMPACT)/emu_top/floorplan/stamp
$(COMPACT)/emu_top/floorplan/stamp: $(COMPACT)/emu_top/synth/stamp $(top_NEEDS) FORCE
	$(call run_stage,compact $(COMPACT_TRIAL) floorplan,$(EMU_MODE),$(call compact_env,floorplan) \
	  $(call layout,flow/lib/floorplan.tcl,$(@D)/floorplan.log),$(compact_SCRIPTS) $(floorplan_SCRIPTS) \
	  flow/emu_top_compact/floorplan.tcl $(top_SDC) $(top_MACRO_LEFS) $(COMPACT)/emu_top/synth/emu_top.v)

compact-place: $(COMPACT)/emu_top/place/stamp
$(COMPACT)/emu_top/place/stamp: $(COMPACT)/emu_top/floorplan/stamp FORCE
	$(call run_stage,compact $(COMPACT_TRIAL) place,$(EMU_MODE),$(call compact_env,place) \
	  $(call layout,flow/lib/place.tcl,$(@D)/place.log),$(compact_SCRIPTS) flow/lib/place.tcl flow/lib/scan.tcl \
	  $(top_SDC) $(COMPACT)/emu_top/floorplan/emu_top.odb)

compact-global-route: $(COMPACT)/emu_top/global_route/stamp
$(COMPACT)/emu_top/global_route/stamp: $(COMPACT)/emu_top/place/stamp FORCE
	$(call run_stage,compact $(COMPACT_TRIAL) global route,$(EMU_MODE),$(call compact_env,global_route) \
	  $(call layout,flow/emu_top_compact/global_route.tcl,$(@D)/global_route.log) && \
	  { grep -h 'GRT-9010\|GRT-0096\|overflow' $(@D)/global_route.log > $(@D)/overflow.txt || true; },$(compact_SCRIPTS) \
	  flow/lib/macro_floorplan.tcl flow/emu_top_compact/global_route.tcl $(top_SDC) $(COMPACT)/emu_top/place/emu_top.odb)

# PICTURE
# The placement with the global router's congested gcells drawn over it.
compact-picture: $(COMPACT)/emu_top/picture/stamp
$(COMPACT)/emu_top/picture/stamp: $(COMPACT)/emu_top/global_route/stamp FORCE
	$(call run_stage,compact $(COMPACT_TRIAL) picture,global_route,klayout -zz -r flow/picture.py \
	  -rd design=$(COMPACT)/emu_top/place/emu_top.def -rd congestion=$(COMPACT)/emu_top/global_route/congestion.rpt \
	  -rd out=$(@D)/emu_top_compact.png -rd lefs="$(filter-out %.tlef,$(GDS_LEFS))" -rd macro_lefs="$(top_MACRO_LEFS)" \
	  -rd leave_out='$(PICTURE_LEAVE_OUT)' -rd clock_cells='$(PICTURE_CLOCK)' > $(@D)/picture.out 2>&1,flow/picture.py flow/stamp.sh \
	  $(COMPACT)/emu_top/place/emu_top.def $(COMPACT)/emu_top/global_route/congestion.rpt)

# EARLY SIGN-OFF
# Sign-off's view of the trial's constraints and taps on its placed DEF,
# with the design description of the level's configuration, which is that
# of the fixed sources of release 2.0.1.
compact-early: $(COMPACT)/emu_top/place/stamp derivative-synth $(BUILD)/fix/src/stamp
	signoff run signoff/emu_top_compact.toml -D build=$(BUILD) -j $(NUM_THREADS) \
	  --early $(COMPACT)/emu_top/place/emu_top.def --out $(COMPACT)/signoff-early

# REFERENCE
# The same global route and measures on the placed 1.x top, so that the
# trials are judged against the outline that they replace.
compact-reference: $(BUILD)/compact/reference/emu_top/global_route/stamp
$(BUILD)/compact/reference/emu_top/global_route/stamp: $(BUILD)/emu_top/place/stamp FORCE
	$(call run_stage,compact reference global route,$(EMU_MODE),mkdir -p $(BUILD)/compact/reference/emu_top && \
	  ln -sfn $(abspath $(MACROS)) $(BUILD)/compact/reference/macros && \
	  ln -sfn $(abspath $(BUILD)/emu_top/place) $(BUILD)/compact/reference/emu_top/place && \
	  $(call compact_env,global_route) EMU_BUILD=$(BUILD)/compact/reference/emu_top EMU_SETTINGS='source flow/emu_top_compact/setup.tcl' \
	  $(call layout,flow/emu_top_compact/global_route.tcl,$(@D)/global_route.log),$(LAYOUT_COMMON) flow/emu_top_compact/setup.tcl flow/lib/macro_floorplan.tcl \
	  flow/emu_top_compact/global_route.tcl $(top_SDC) $(BUILD)/emu_top/place/emu_top.odb)

compact-trials: compact-reference
	@$(foreach trial,$(COMPACT_TRIALS),$(MAKE) --no-print-directory COMPACT_TRIAL=$(trial) compact &&) true

# BAND BOUND TRIALS
# The derivative's placement with stations, multiplexers or the issue
# unit's inputs held by regions, at the stock turns of the clusters, and
# with all four clusters turned (review row C-1), judged at global route
# like the outline's trials.
COMPACT_BOUND_TRIALS := column quadrants core bank_fences bank_return_fences issue_fence all_turned
compact-bound-trials:
	@$(foreach trial,$(COMPACT_BOUND_TRIALS),$(MAKE) --no-print-directory COMPACT_TRIAL=$(trial) compact &&) true

# THE DERIVATIVE
# emu_top_compact runs every stage of the 1.x top's flow, from the flow
# library and the 1.x top's level scripts, with the settings of
# flow/emu_top_compact/derivative.tcl, in $(DERIVATIVE)/emu_top. As for the
# ECO, $(DERIVATIVE) links the cluster's and the macros' folders, so that
# the project's own checks run on the derivative with BUILD=$(DERIVATIVE).
# A level built on the derivative (release 2.1) names its own settings,
# which read the derivative's, and adds their files to the stages' inputs.
DERIVATIVE := $(BUILD)/derivative
DERIVATIVE_SETTINGS ?= flow/emu_top_compact/derivative.tcl
DERIVATIVE_INPUTS ?=
derivative_SCRIPTS := $(LAYOUT_COMMON) flow/emu_top_compact/setup.tcl flow/emu_top_compact/trial_c.tcl \
  flow/emu_top_compact/trial_b.tcl flow/emu_top_compact/derivative.tcl $(DERIVATIVE_INPUTS) \
  $(filter-out $(addprefix flow/emu_top/,$(OWN)),$(wildcard flow/emu_top/*.tcl))
derivative_env = $(call layout_env,top,$(1)) EMU_BUILD=$(DERIVATIVE)/emu_top \
  EMU_SETTINGS='source $(DERIVATIVE_SETTINGS)'
derivative_stage = $(DERIVATIVE)/emu_top/$(1)/stamp

.PHONY: derivative derivative-synth derivative-floorplan derivative-place derivative-cts derivative-route derivative-final \
  derivative-picture derivative-equivalence derivative-global-route derivative-global-route-picture derivative-cut-fault
derivative: derivative-final derivative-picture

derivative-synth: $(call derivative_stage,synth)
$(call derivative_stage,synth): $(ECO)/emu_top/synth/stamp FORCE
	$(call run_stage,derivative synth,1.1,mkdir -p $(@D) && cp -r $(ECO)/emu_top/synth/emu_top.v $(ECO)/emu_top/synth/stages $(@D) && \
	  ln -sfn ../emu_cluster $(DERIVATIVE)/emu_cluster && ln -sfn ../macros $(DERIVATIVE)/macros,$(ECO)/emu_top/synth/emu_top.v)

derivative-floorplan: $(call derivative_stage,floorplan)
$(call derivative_stage,floorplan): $(call derivative_stage,synth) $(top_NEEDS) FORCE
	$(call run_stage,derivative floorplan,$(EMU_MODE),$(call derivative_env,floorplan) $(call layout,flow/lib/floorplan.tcl,$(@D)/floorplan.log),\
	  $(derivative_SCRIPTS) $(floorplan_SCRIPTS) flow/emu_top_compact/floorplan.tcl $(top_SDC) $(top_MACRO_LEFS) $(DERIVATIVE)/emu_top/synth/emu_top.v)

derivative-place: $(call derivative_stage,place)
$(call derivative_stage,place): $(call derivative_stage,floorplan) FORCE
	$(call run_stage,derivative place,$(EMU_MODE),$(call derivative_env,place) $(call layout,flow/lib/place.tcl,$(@D)/place.log),\
	  $(derivative_SCRIPTS) $(place_SCRIPTS) $(top_SDC) $(DERIVATIVE)/emu_top/floorplan/emu_top.odb)

derivative-cts: $(call derivative_stage,cts)
$(call derivative_stage,cts): $(call derivative_stage,place) FORCE
	$(call run_stage,derivative cts,$(EMU_MODE),$(call derivative_env,cts) $(call layout,flow/lib/cts.tcl,$(@D)/cts.log),\
	  $(derivative_SCRIPTS) $(cts_SCRIPTS) flow/emu_top/clock.tcl $(top_SDC) $(DERIVATIVE)/emu_top/place/emu_top.odb)

derivative-route: $(call derivative_stage,route)
$(call derivative_stage,route): $(call derivative_stage,cts) FORCE
	$(call run_stage,derivative route,$(EMU_MODE),$(call derivative_env,route) $(call layout,flow/lib/route.tcl,$(@D)/route.log),\
	  $(derivative_SCRIPTS) $(route_SCRIPTS) $(top_SDC) $(DERIVATIVE)/emu_top/cts/emu_top.odb)

derivative-final: $(call derivative_stage,final)
$(call derivative_stage,final): $(call derivative_stage,route) $(top_GDS_NEEDS) FORCE
	$(call run_stage,derivative final,$(EMU_MODE),$(call derivative_env,final) $(call layout,flow/lib/final.tcl,$(@D)/final.log) && \
	  $(call gds,top,$(@D)),$(derivative_SCRIPTS) $(final_SCRIPTS) flow/gds.py flow/emu_top/eco.tcl $(top_SDC) $(top_MACRO_GDS) \
	  $(DERIVATIVE)/emu_top/route/emu_top.odb)

derivative-picture: $(call derivative_stage,picture)
$(call derivative_stage,picture): $(call derivative_stage,final) FORCE
	$(call run_stage,derivative picture,final,$(call picture,top,$(DERIVATIVE)/emu_top/final,$(@D)),flow/picture.py flow/stamp.sh \
	  $(DERIVATIVE)/emu_top/final/emu_top.def)

derivative-equivalence: $(call derivative_stage,equivalence)
$(call derivative_stage,equivalence): $(call derivative_stage,final) FORCE
	$(call run_stage,derivative equivalence,final,$(call equivalence,$(@D)/work,emu_top,$(DERIVATIVE)/emu_top/final/emu_top.v,\
	  $(DERIVATIVE)/emu_top/synth/stages,$(abspath $(call liberty_at,top,$(SETUP_CORNER))),$(top_BLACKBOXES),$(top_CLOCKS),$(eco_RTL),\
	  $(top_EQUIVALENCE)),$(COMMON) $(eco_RTL) $(call liberty_at,top,$(SETUP_CORNER)) $(DERIVATIVE)/emu_top/final/emu_top.v)

# The trials' global route stage on the derivative's placement: hub cuts,
# legs and congestion at the point where the trials were judged, with the
# cluster's budget views. It reads the placement and changes nothing, and
# fails where a cut takes more tracks than its through share (review row
# C-1), since the plan's hub widths rest on those shares.
cut_within_share = awk '/^cut_/ && $$2 != "none" { print; if ($$2 + 0 > $$NF + 0) { print "over its share: " $$1; bad = 1 } }   END { exit bad }' $(1)
derivative-global-route: $(call derivative_stage,global_route)
$(call derivative_stage,global_route): $(call derivative_stage,place) FORCE
	$(call run_stage,derivative global route,$(EMU_MODE),$(call derivative_env,global_route) \
	  EMU_MACRO_LIBS="$(top_LAYOUT_MACRO_LIBS)" $(call layout,flow/emu_top_compact/global_route.tcl,$(@D)/global_route.log) && \
	  { grep -h 'GRT-9010\|GRT-0096\|overflow' $(@D)/global_route.log > $(@D)/overflow.txt || true; } && \
	  $(call cut_within_share,$(@D)/global_route.summary),\
	  $(derivative_SCRIPTS) flow/lib/macro_floorplan.tcl flow/emu_top_compact/global_route.tcl $(top_SDC) $(DERIVATIVE)/emu_top/place/emu_top.odb)

derivative-global-route-picture: $(DERIVATIVE)/emu_top/global_route_picture/stamp
$(DERIVATIVE)/emu_top/global_route_picture/stamp: $(call derivative_stage,global_route) FORCE
	$(call run_stage,derivative global route picture,global_route,klayout -zz -r flow/picture.py \
	  -rd design=$(DERIVATIVE)/emu_top/place/emu_top.def -rd congestion=$(DERIVATIVE)/emu_top/global_route/congestion.rpt \
	  -rd out=$(@D)/emu_top_compact.png -rd lefs="$(filter-out %.tlef,$(GDS_LEFS))" -rd macro_lefs="$(top_MACRO_LEFS)" \
	  -rd leave_out='$(PICTURE_LEAVE_OUT)' -rd clock_cells='$(PICTURE_CLOCK)' > $(@D)/picture.out 2>&1,flow/picture.py flow/stamp.sh \
	  $(DERIVATIVE)/emu_top/place/emu_top.def $(DERIVATIVE)/emu_top/global_route/congestion.rpt)

# HAND-OFF SET OF THE DERIVATIVE
# Written and read back like the 1.1 top's, from the derivative's final
# database, into $(HANDOFF)/emu_top_compact.
HANDOFF_EXTRA := compact
compact_NAME := emu_top
compact_HANDOFF_NAME := emu_top_compact
compact_SDC := constraints/emu_top_fix.sdc
compact_MACRO_LEFS := $(top_MACRO_LEFS)
compact_MACRO_LIBS := $(top_MACRO_LIBS)
compact_HANDOFF_FROM := $(BUILD)/fix/emu_top
compact_HANDOFF_SUPPLY = $(top_HANDOFF_SUPPLY)
compact_HANDOFF_OBS = $(top_HANDOFF_OBS)
compact_HANDOFF_CELLS = $(top_HANDOFF_CELLS)
compact_HANDOFF_KNOWN = $(top_HANDOFF_KNOWN)
compact_HANDOFF_LEFS = $(top_HANDOFF_LEFS)
compact_HANDOFF_LIBS = $(top_HANDOFF_LIBS)
compact_HANDOFF_NEEDS = $(top_HANDOFF_NEEDS)

# BUS PLAN OF THE DERIVATIVE
# The hub is cut three times: in the band between the cluster columns, and
# in each bank row between the inner SRAMs. Bus wires keep off the SRAMs as
# well as the clusters. The faulty plan must fail the checks named after
# its script and no other.
derivative_bus_plan = BUS_PLAN_DOC=doc/compact_bus_plan.rst BUS_PLAN_OUTLINES='clusters srams' \
  BUS_PLAN_CUTS='band=u_cluster[01]/u_cluster[23] north_bank_row=u_bank0.*/u_bank2.* south_bank_row=u_bank1.*/u_bank3.*' \
  BUS_PLAN_FAULTS=tests/cases/faults/compact_bus_plan.sed=read_data1/length+dispatch3/layers+north_bank_row_tracks

# OWN CHECKS OF THE DERIVATIVE
# As for release 1.1, each check runs in a make of its own with
# BUILD=$(DERIVATIVE) on the final database, with the derivative's settings
# (the SRAM turns of its south row and its bus plan), its hand-off views for
# flat timing and the patched sources for the four-state checks.
DERIVATIVE_CHECKS := top-scan-shift top-check-floorplan flat-timing clock-tree-check xcheck-netlist bus-plan-check
derivative_check_settings = BUILD=$(DERIVATIVE) CHECK_STAGE=final TOP_VIEWS=$(HANDOFF)/emu_top_compact/emu_top_CORNER.lib \
  EMU_SETTINGS='source $(DERIVATIVE_SETTINGS)' XCHECK_RTL="$(eco_RTL)" \
  XCHECK_BENCH="$(addprefix $(ECO_SRC)/,$(XCHECK_BENCH))" $(derivative_bus_plan)

.PHONY: derivative-checks $(DERIVATIVE_CHECKS:%=derivative-%) derivative-bus-plan-measure derivative-bus-plan-faults
$(DERIVATIVE_CHECKS:%=derivative-%) derivative-bus-plan-measure derivative-bus-plan-faults: derivative-%:
	@$(MAKE) --no-print-directory $(derivative_check_settings) $*

derivative-checks:
	@failed=; \
	for check in $(DERIVATIVE_CHECKS:%=derivative-%); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAILED"; failed="$$failed $$check"; }; \
	done; \
	[ -z "$$failed" ] || echo "failed:$$failed"; \
	echo "derivative-checks: $$(( $(words $(DERIVATIVE_CHECKS)) - $$(echo $$failed | wc -w) )) passed, $$(echo $$failed | wc -w) failed"; \
	[ -z "$$failed" ]

# The cut check must fail on the global route of the column bound trial,
# whose band takes 977 tracks against its share of 934 (run R34).
derivative-cut-fault:
	@$(MAKE) --no-print-directory COMPACT_TRIAL=column compact-global-route
	@if output=$$($(call cut_within_share,$(BUILD)/compact/column/emu_top/global_route/global_route.summary)); then \
	  echo "$$output"; echo "cut check: passed on the column trial"; exit 1; \
	fi; \
	echo "$$output"; echo "$$output" | grep -q '^over its share: cut_cluster_band$$' || { echo "cut check: failed for another reason"; exit 1; }; \
	echo "cut check: failed on the column trial, as it must"
