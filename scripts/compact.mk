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
  $(filter-out $(addprefix flow/emu_top/,$(OWN)),$(wildcard flow/emu_top/*.tcl))
# As in the 1.x flow, the global route is timed with the cluster's budget
# views, so that each leg into a cluster is held to its share of the cycle.
compact_env = EMU_LEVEL=emu_top EMU_STAGE=$(1) EMU_BUILD=$(COMPACT)/emu_top EMU_SDC=$(top_SDC) \
  EMU_MACRO_LEFS="$(top_MACRO_LEFS)" EMU_MACRO_LIBS="$(if $(filter global_route,$(1)),$(top_LAYOUT_MACRO_LIBS),$(top_MACRO_LIBS))" \
  EMU_SETTINGS='source flow/emu_top_compact/trial_$(COMPACT_TRIAL).tcl'

.PHONY: compact compact-synth compact-floorplan compact-place compact-global-route compact-picture compact-early compact-reference compact-trials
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
# Sign-off's view of the trial's constraints and taps on its placed DEF.
compact-early: $(COMPACT)/emu_top/place/stamp
	signoff run signoff/emu_top_compact.toml -D build=$(BUILD) -D trial=$(COMPACT_TRIAL) -j $(NUM_THREADS) \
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
