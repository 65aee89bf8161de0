# HAND-OFF SET
# The views of both levels, written from the final stage in the level's
# LEVEL_HANDOFF_FROM folder into build/handoff/LEVEL/. Each step keeps its
# stamp and logs in a folder of its own below that, and is redone when the
# content of its inputs changes.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_VIEWS := liberty abstract gds netlist sdc check
handoff_SCRIPTS := $(LAYOUT_COMMON) flow/lib/handoff.tcl
check_SCRIPTS := $(COMMON) flow/lib/handoff_macro_check.tcl flow/lib/handoff_check.tcl flow/handoff_gds.py

# What each level's abstract must show: the layer of its supply pins, and
# the routing layers that its obstructions cover.
cluster_HANDOFF_SUPPLY := met4
cluster_HANDOFF_OBS := li1 met1 met2 met3 met4
top_HANDOFF_SUPPLY := met5
top_HANDOFF_OBS := li1 met1 met2 met3 met4 met5

# The macros that each level's GDS must hold.
cluster_HANDOFF_CELLS :=
top_HANDOFF_CELLS := emu_cluster $(SRAM)

# Findings of check_setup that the read-back accepts, as MODE:KIND:PATTERN.
# In shift mode scan_mode hands the rst_n port straight to the clusters'
# rst_n pins. That port has a max delay and no input delay (constraints,
# ASYNCHRONOUS RESETS), so these pins have no hold check and check_setup
# lists them as unconstrained, with the level's own constraints as well.
cluster_HANDOFF_KNOWN :=
top_HANDOFF_KNOWN := shift:unconstrained_endpoint:u_cluster?/rst_n

# The top's set is read with the cluster's hand-off views in place of the
# run-time copies that its layout used.
cluster_HANDOFF_LEFS :=
cluster_HANDOFF_LIBS :=
top_HANDOFF_LEFS := $(filter-out $(CLUSTER_VIEWS)/%,$(top_MACRO_LEFS)) $(HANDOFF)/emu_cluster/emu_cluster.lef
top_HANDOFF_LIBS := $(filter-out $(CLUSTER_VIEWS)/%,$(top_MACRO_LIBS)) $(HANDOFF)/emu_cluster/emu_cluster_CORNER.lib
top_HANDOFF_NEEDS := $(HANDOFF)/emu_cluster/check/stamp

# Release 1.1 hands off the ECO'd top with the cluster of release 1.0.
cluster_HANDOFF_FROM := $(BUILD)/emu_cluster
top_HANDOFF_FROM := $(ECO)/emu_top

handoff_folder = $(HANDOFF)/$(or $($(1)_HANDOFF_NAME),$($(1)_NAME))
# The views are written with the macro views that sign-off reads, not the
# budget views of the layout stages. EMU_BUILD is set again only for a level
# written from another folder, so that the cluster's commands, which its
# stamps cover, stay those of release 1.0.
handoff_from = $(if $(filter-out $(BUILD)/$($(1)_NAME),$($(1)_HANDOFF_FROM)),$(space)EMU_BUILD=$($(1)_HANDOFF_FROM))
handoff_env = EMU_HANDOFF=$(call handoff_folder,$(1)) $(call layout_env,$(1),final)$(call handoff_from,$(1)) EMU_MACRO_LIBS="$($(1)_MACRO_LIBS)"
handoff_inputs = $(handoff_SCRIPTS) $(call level_files,$($(1)_NAME),final) $($(1)_MACRO_LEFS) \
  $($(1)_HANDOFF_FROM)/final/$($(1)_NAME).odb
at_corners = $(foreach corner,$(CORNERS),$(subst CORNER,$(corner),$(1)))
handoff_views = $(call handoff_folder,$(1))/$($(1)_NAME)

.PHONY: handoff handoff-faults $(foreach level,$(LEVELS) $(HANDOFF_EXTRA),$(level)-handoff $(foreach view,$(HANDOFF_VIEWS),$(level)-handoff-$(view)))
handoff: $(LEVELS:%=%-handoff) $(HANDOFF_EXTRA:%=%-handoff)
all: handoff

# TOP TIMING VIEWS AND ABSTRACT
# One session a corner, from the constraints in view mode, with the
# cluster's view of the same corner. The abstract blocks every layer that
# the top uses.
define top_view_rules
$(call handoff_folder,$(1))/liberty/stamp: $($(1)_HANDOFF_FROM)/final/stamp FORCE
	$$(call run_stage,$(or $($(1)_HANDOFF_NAME),$($(1)_NAME)) hand-off liberty,view,$$(foreach corner,$(CORNERS),EMU_HANDOFF_VIEW=$$(corner) EMU_MODE=view $$(call handoff_env,$(1)) $$(call layout,flow/lib/handoff.tcl,$$(@D)/$$(corner).log) &&) true,$$(call handoff_inputs,$(1)) $$($(1)_SDC) $$(call at_corners,$$($(1)_MACRO_LIBS)))

$(call handoff_folder,$(1))/abstract/stamp: $($(1)_HANDOFF_FROM)/final/stamp FORCE
	$$(call run_stage,$(or $($(1)_HANDOFF_NAME),$($(1)_NAME)) hand-off abstract,abstract,EMU_HANDOFF_VIEW=abstract $$(call handoff_env,$(1)) $$(call layout,flow/lib/handoff.tcl,$$(@D)/abstract.log),$$(call handoff_inputs,$(1)))
endef

$(foreach level,top $(HANDOFF_EXTRA),$(eval $(call top_view_rules,$(level))))

# CLUSTER TIMING VIEWS AND ABSTRACT
# Those of the views target, which the top was laid out with. They are
# taken only when they come from the final cluster.
cluster_from_final = { [ $(cluster_VIEW_STAGE) = final ] || { echo "the cluster's views come from $(cluster_VIEW_STAGE), not final"; false; }; }

$(HANDOFF)/emu_cluster/liberty/stamp: $(CLUSTER_VIEWS)/stamp FORCE
	$(call run_stage,emu_cluster hand-off liberty,$(cluster_VIEW_STAGE),$(cluster_from_final) && cp $(call at_corners,$(CLUSTER_VIEWS)/emu_cluster_CORNER.lib) $(HANDOFF)/emu_cluster/,flow/stamp.sh $(call at_corners,$(CLUSTER_VIEWS)/emu_cluster_CORNER.lib))

$(HANDOFF)/emu_cluster/abstract/stamp: $(CLUSTER_VIEWS)/stamp FORCE
	$(call run_stage,emu_cluster hand-off abstract,$(cluster_VIEW_STAGE),$(cluster_from_final) && cp $(CLUSTER_VIEWS)/emu_cluster.lef $(HANDOFF)/emu_cluster/,flow/stamp.sh $(CLUSTER_VIEWS)/emu_cluster.lef)

# EACH LEVEL
# The GDS is the final stage's. The netlists and the parasitics of every
# corner come from one session, and each mode's constraints from one
# session that reads those parasitics. The check reads the whole set back.
define handoff_rules
$(1)-handoff: $(call handoff_folder,$(1))/check/stamp
$(addprefix $(1)-handoff-,$(HANDOFF_VIEWS)): $(1)-handoff-%: $(call handoff_folder,$(1))/%/stamp

$(call handoff_folder,$(1))/gds/stamp: $($(1)_HANDOFF_FROM)/final/stamp FORCE
	$$(call run_stage,$($(1)_NAME) hand-off gds,final,cp $($(1)_HANDOFF_FROM)/final/$($(1)_NAME).gds $(call handoff_folder,$(1))/,flow/stamp.sh $($(1)_HANDOFF_FROM)/final/$($(1)_NAME).gds)

$(call handoff_folder,$(1))/netlist/stamp: $($(1)_HANDOFF_FROM)/final/stamp FORCE
	$$(call run_stage,$($(1)_NAME) hand-off netlist,netlist,EMU_HANDOFF_VIEW=netlist $$(call handoff_env,$(1)) $$(call layout,flow/lib/handoff.tcl,$$(@D)/netlist.log),$$(call handoff_inputs,$(1)))

$(call handoff_folder,$(1))/sdc/stamp: $(call handoff_folder,$(1))/netlist/stamp FORCE
	$$(call run_stage,$($(1)_NAME) hand-off sdc,$(HANDOFF_MODES),$$(foreach mode,$(HANDOFF_MODES),EMU_MODE=$$(mode) $$(call handoff_env,$(1)) $$(call layout,flow/lib/handoff_sdc.tcl,$$(@D)/$$(mode).log) &&) true,$$(call handoff_inputs,$(1)) flow/lib/handoff_sdc.tcl $$($(1)_SDC) $$(call at_corners,$$($(1)_MACRO_LIBS) $$(call handoff_views,$(1))_CORNER.spef))

$(call handoff_folder,$(1))/check/stamp: $(foreach view,liberty abstract gds netlist sdc,$(call handoff_folder,$(1))/$(view)/stamp) $($(1)_HANDOFF_NEEDS) FORCE
	$$(call run_stage,$($(1)_NAME) hand-off check,$(HANDOFF_MODES),$$(call gds_check,$(1)) && $$(call macro_check,$(1),$$(@D)) && $$(call timing_check,$(1),$$(@D)),$$(check_SCRIPTS) $$(call handoff_check_inputs,$(1)))
	@grep -E '^(PASS|FAIL) ' $$(@D)/run.out
endef

# READ-BACK
# $(call gds_check,LEVEL,FOLDER,SETTINGS) reads the GDS in KLayout,
# $(call macro_check,LEVEL,FOLDER,SETTINGS) links the abstract and the
# timing views as a macro, and $(call timing_check,LEVEL,FOLDER,SETTINGS)
# reads the netlists, the parasitics and the constraints. SETTINGS may point
# one input at a spoiled copy.
gds_check = HANDOFF_LEVEL=$($(1)_NAME) HANDOFF_GDS=$(call handoff_views,$(1)).gds HANDOFF_LEF=$(call handoff_views,$(1)).lef \
  HANDOFF_CELLS="$($(1)_HANDOFF_CELLS)" env $(3) klayout -zz -r flow/handoff_gds.py
macro_check = HANDOFF_LEVEL=$($(1)_NAME) HANDOFF_LEF=$(call handoff_views,$(1)).lef \
  HANDOFF_LIBERTY=$(call handoff_views,$(1))_CORNER.lib HANDOFF_SUPPLY_LAYER=$($(1)_HANDOFF_SUPPLY) \
  HANDOFF_OBS_LAYERS="$($(1)_HANDOFF_OBS)" HANDOFF_REPORTS=$(2) env $(3) \
  $(call layout,flow/lib/handoff_macro_check.tcl,$(2)/macro.log)
timing_check = HANDOFF_LEVEL=$($(1)_NAME) HANDOFF_NETLIST=$(call handoff_views,$(1)).v HANDOFF_SUPPLIES_NETLIST=$(call handoff_views,$(1))_supplies.v \
  HANDOFF_SPEF=$(call handoff_views,$(1))_CORNER.spef HANDOFF_SDC=$(call handoff_views,$(1))_MODE.sdc \
  HANDOFF_SOURCE_SDC=$($(1)_SDC) HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_KNOWN="$($(1)_HANDOFF_KNOWN)" \
  HANDOFF_MACRO_LEFS="$($(1)_HANDOFF_LEFS)" HANDOFF_MACRO_LIBS="$($(1)_HANDOFF_LIBS)" HANDOFF_REPORTS=$(2) env $(3) \
  $(call layout,flow/lib/handoff_check.tcl,$(2)/timing.log)
handoff_check_inputs = $(call handoff_views,$(1)).gds $(call handoff_views,$(1)).lef $(call handoff_views,$(1)).v $(call handoff_views,$(1))_supplies.v \
  $(call at_corners,$(call handoff_views,$(1))_CORNER.lib $(call handoff_views,$(1))_CORNER.spef $($(1)_HANDOFF_LIBS)) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_views,$(1))_$(mode).sdc) $($(1)_SDC) $($(1)_HANDOFF_LEFS)

$(foreach level,$(LEVELS) $(HANDOFF_EXTRA),$(eval $(call handoff_rules,$(level))))

# FAULTS
# Each fault spoils one view of the cluster's set in a folder of its own,
# beside links to the others, and the read-back of that view must then fail
# with the line given here: the GDS cut short, a LEF pin taken out, the
# typical corner's SPEF cut short after 1000 nets, one ground pin left open,
# a constraint on a port that does not exist, and the budgets' reference
# pin left out, which moves the worst slack.
HANDOFF_FAULTS := cut-gds lef-pin short-spef open-supply missing-port no-reference
cluster_handoff := $(call handoff_views,cluster)

cut-gds_INJECT = head -c 1000000 $(cluster_handoff).gds > $$folder/emu_cluster.gds
cut-gds_CHECK := gds
cut-gds_SHOWS := ^FAIL .*emu_cluster.gds does not read

lef-pin_INJECT = awk '/^  PIN gr_data\[5\]$$/ {skip = 1} !skip {print} /^  END gr_data\[5\]$$/ {skip = 0}' \
  $(cluster_handoff).lef > $$folder/emu_cluster.lef && ! grep -q 'gr_data\[5\]' $$folder/emu_cluster.lef
lef-pin_CHECK := macro
lef-pin_SHOWS := ^FAIL pins: 1 Liberty pins without a LEF pin at [A-Za-z0-9_]+, such as gr_data\[5\]
short-spef_INJECT = awk '/^\*D_NET/ && ++nets > 1000 {exit} {print}' $(cluster_handoff)_tt_025C_1v80.spef \
  > $$folder/emu_cluster_tt_025C_1v80.spef
short-spef_CHECK := timing
short-spef_SHOWS := ^FAIL tt_025C_1v80: [0-9]+ nets without parasitics
open-supply_INJECT = sed '0,/\.VGND(VGND),/s///' $(cluster_handoff)_supplies.v > $$folder/emu_cluster_supplies.v && \
  ! cmp -s $(cluster_handoff)_supplies.v $$folder/emu_cluster_supplies.v
open-supply_CHECK := timing
open-supply_SHOWS := ^FAIL 1 of [0-9]+ supply pins not connected
missing-port_INJECT = sed 's/\[get_ports rst_n\]/[get_ports rst_n_spare]/' $(cluster_handoff)_func.sdc > $$folder/emu_cluster_func.sdc && \
  grep -q rst_n_spare $$folder/emu_cluster_func.sdc
missing-port_CHECK := timing
missing-port_SHOWS := ^FAIL func: [0-9]+ constraints match nothing in
no-reference_INJECT = sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(cluster_handoff)_func.sdc > $$folder/emu_cluster_func.sdc && \
  ! grep -q reference_pin $$folder/emu_cluster_func.sdc
no-reference_CHECK := timing
no-reference_SHOWS := ^FAIL func [A-Za-z0-9_]+ (setup|hold): WNS

fault_views = HANDOFF_GDS=$$folder/emu_cluster.gds HANDOFF_LEF=$$folder/emu_cluster.lef HANDOFF_LIBERTY=$$folder/emu_cluster_CORNER.lib \
  HANDOFF_NETLIST=$$folder/emu_cluster.v HANDOFF_SUPPLIES_NETLIST=$$folder/emu_cluster_supplies.v \
  HANDOFF_SPEF=$$folder/emu_cluster_CORNER.spef HANDOFF_SDC=$$folder/emu_cluster_MODE.sdc

handoff_fault = folder=$(HANDOFF)/faults/$(1); rm -rf $$folder; mkdir -p $$folder; \
  if ! { $($(1)_INJECT); }; then \
    echo "$(1): not injected"; missed=$$((missed + 1)); \
  else \
    for file in $(cluster_handoff).gds $(cluster_handoff).lef $(cluster_handoff).v $(cluster_handoff)_supplies.v $(call at_corners,$(cluster_handoff)_CORNER.lib $(cluster_handoff)_CORNER.spef) \
        $(foreach mode,$(HANDOFF_MODES),$(cluster_handoff)_$(mode).sdc); do \
      [ -e $$folder/$$(basename $$file) ] || ln -s $$(realpath $$file) $$folder/; \
    done; \
    if $(call $($(1)_CHECK)_check,cluster,$$folder,$(fault_views)) > $$folder/run.out 2>&1; then \
      echo "$(1): the check passed"; missed=$$((missed + 1)); \
    elif grep -E '$($(1)_SHOWS)' $$folder/run.out | sed 's|^|$(1): |' | grep .; then \
      echo "$(1): failed as expected"; \
    else \
      tail -n 20 $$folder/run.out; echo "$(1): failed for another reason"; missed=$$((missed + 1)); \
    fi; \
  fi;

handoff-faults: cluster-handoff
	@missed=0; $(foreach fault,$(HANDOFF_FAULTS),$(call handoff_fault,$(fault))) \
	  echo "hand-off faults: $$missed missed"; [ $$missed -eq 0 ]
