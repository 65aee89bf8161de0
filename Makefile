NUM_THREADS ?= 8
BUILD ?= build
EMU_MODE ?= flow
EMU_SETTINGS ?=
export NUM_THREADS EMU_MODE EMU_SETTINGS

include tools/flow.mk

.DEFAULT_GOAL := all
.PHONY: all synth floorplan place cts route final views pictures macros ci clean FORCE

# LEVELS
# A level names its top module, RTL, constraints and the views of the macros
# that it holds. Liberty paths hold the word CORNER where a view exists for
# every corner.
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
SRAM_KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
MACROS := $(BUILD)/macros
CLUSTER_VIEWS := $(BUILD)/emu_cluster/views

cluster_NAME := emu_cluster
cluster_RTL := rtl/emu_clock_gate.sv rtl/emu_eval.sv rtl/emu_netfile.sv rtl/emu_cluster.sv
cluster_SDC := constraints/emu_cluster.sdc
cluster_PARAMS ?=
cluster_BLACKBOXES :=
cluster_MACRO_LEFS :=
cluster_MACRO_LIBS :=
cluster_NEEDS := $(MACROS)/stamp
cluster_VIEW_STAGE ?= final
cluster_CI_STAGE ?= final
cluster_CLOCKS := clk
cluster_PICTURE_STAGE := final
cluster_EQUIVALENCE := settled
cluster_MACRO_GDS :=
cluster_GDS_NEEDS :=

top_NAME := emu_top
top_RTL := $(sort $(wildcard rtl/*.sv))
top_SDC := constraints/emu_top.sdc
top_PARAMS ?=
top_BLACKBOXES := emu_cluster
top_MACRO_LEFS := $(MACROS)/$(SRAM).lef $(CLUSTER_VIEWS)/emu_cluster_flow.lef
top_MACRO_LIBS := $(MACROS)/$(SRAM).lib $(CLUSTER_VIEWS)/emu_cluster_CORNER.lib
top_LAYOUT_MACRO_LIBS := $(MACROS)/$(SRAM).lib $(CLUSTER_VIEWS)/emu_cluster_budget_CORNER.lib
top_NEEDS := $(MACROS)/stamp $(CLUSTER_VIEWS)/stamp
top_CI_STAGE ?= final
top_CLOCKS := clk pclk
top_PICTURE_STAGE := final
top_EQUIVALENCE := replace
top_MACRO_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds $(BUILD)/emu_cluster/final/emu_cluster.gds
top_GDS_NEEDS := $(BUILD)/emu_cluster/final/stamp

LEVELS := cluster top
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SETUP_CORNER := ss_100C_1v60

# STAGE INPUTS
# Each stage is redone when the content of one of these files changes, or
# the result of the stage before it. The level's own floorplan, clock and
# ECO scripts belong to their stages, and its other files to all of them.
COMMON := tools/flow.mk flow/stamp.sh flow/lib/platform.tcl
LAYOUT_COMMON := $(COMMON) flow/lib/common.tcl flow/lib/settings.tcl tools/layout.tcl $(MACROS)/sky130_fd_sc_hd.lef
synth_SCRIPTS := $(COMMON) tools/synth.tcl
floorplan_SCRIPTS := $(LAYOUT_COMMON) flow/lib/floorplan.tcl flow/lib/outline.tcl flow/lib/pdn.tcl flow/lib/scan.tcl \
  flow/lib/macro_floorplan.tcl
place_SCRIPTS := $(LAYOUT_COMMON) flow/lib/place.tcl flow/lib/scan.tcl
cts_SCRIPTS := $(LAYOUT_COMMON) flow/lib/cts.tcl flow/lib/clock_tree.tcl
route_SCRIPTS := $(LAYOUT_COMMON) flow/lib/route.tcl
final_SCRIPTS := $(LAYOUT_COMMON) flow/lib/final.tcl
views_SCRIPTS := $(LAYOUT_COMMON) flow/lib/views.tcl

floorplan_OWN := floorplan.tcl
cts_OWN := clock.tcl
final_OWN := eco.tcl
OWN := $(floorplan_OWN) $(cts_OWN) $(final_OWN)

level_files = $(filter-out $(addprefix flow/$(1)/,$(OWN)),$(wildcard flow/$(1)/*.tcl)) \
  $(if $($(2)_OWN),flow/$(1)/$($(2)_OWN))

liberty_at = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(2).lib \
  $(subst CORNER,$(2),$($(1)_MACRO_LIBS))

# GDS
# The final DEF is streamed out with the cells' and macros' layouts by
# KLayout, with the kit's LEF/DEF layer map. KLayout takes relative LEF and
# layout paths from the DEF's folder, so every path is made absolute.
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
GDS_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
GDS_LEFS := $(KIT_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef $(KIT_CELLS)/lef/sky130_ef_sc_hd.lef
GDS_CELLS := $(KIT_CELLS)/gds/sky130_fd_sc_hd.gds
gds = klayout -zz -r flow/gds.py -rd design=$(2)/$($(1)_NAME).def -rd out=$(2)/$($(1)_NAME).gds -rd map=$(GDS_MAP) \
  -rd lefs="$(abspath $(GDS_LEFS) $($(1)_MACRO_LEFS))" -rd cell_gds="$(abspath $(GDS_CELLS) $($(1)_MACRO_GDS))" > $(2)/gds.out 2>&1

# PICTURES
# A PNG 800 pixels wide of the level's placement, drawn by KLayout
# from the DEF of the stage named by LEVEL_PICTURE_STAGE. Only the boxes of
# the cells and macros are drawn (the clock tree and clock gates in their
# own colour), so that neither wires nor the supply grid cover them.
PICTURE_LEAVE_OUT := sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)_
PICTURE_CLOCK := ^clk(buf|inv|load)|__sdlclkp_
picture = klayout -zz -r flow/picture.py -rd design=$(2)/$($(1)_NAME).def -rd out=$(3)/$($(1)_NAME).png \
  -rd lefs="$(filter-out %.tlef,$(GDS_LEFS))" -rd macro_lefs="$($(1)_MACRO_LEFS)" \
  -rd leave_out='$(PICTURE_LEAVE_OUT)' -rd clock_cells='$(PICTURE_CLOCK)' > $(3)/picture.out 2>&1

result_synth = $(BUILD)/$(1)/synth/$(1).v
result_layout = $(BUILD)/$(1)/$(2)/$(1).odb

# $(call run_stage,NAME,SETTINGS,COMMAND,INPUTS) runs COMMAND unless the
# stamp beside the stage's results matches the settings, the command as make
# expands it, and the inputs. The command counts, so that an edited recipe
# reruns its stage.
quote = '$(subst ','\'',$(1))'

define run_stage
	@mkdir -p $(@D)
	@if flow/stamp.sh check $@ $(call quote,$(2) :: $(3)) $(4); then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $@; \
	  echo "$(1): running, output in $(@D)"; \
	  start=$$(date +%s); \
	  if ( $(3) ) > $(@D)/run.out 2>&1; then \
	    echo "$$(( $$(date +%s) - start ))" > $(@D)/seconds; \
	    flow/stamp.sh write $@ $(call quote,$(2) :: $(3)) $(4); \
	    echo "$(1): done in $$(cat $(@D)/seconds) s"; \
	  else \
	    tail -n 30 $(@D)/run.out; \
	    echo "$(1): FAILED"; \
	    exit 1; \
	  fi; \
	fi
endef

layout_env = EMU_LEVEL=$($(1)_NAME) EMU_STAGE=$(2) EMU_BUILD=$(BUILD)/$($(1)_NAME) EMU_SDC=$($(1)_SDC) \
  EMU_MACRO_LEFS="$($(1)_MACRO_LEFS)" EMU_MACRO_LIBS="$(call layout_libs,$(1),$(2))"

synth_env = SYNTH_TOP=$($(1)_NAME) SYNTH_OUT=$(BUILD)/$($(1)_NAME)/synth SYNTH_SDC=$($(1)_SDC) \
  SYNTH_RTL="$($(1)_RTL)" SYNTH_PARAMS="$($(1)_PARAMS)" SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
  SYNTH_MACRO_LIBS="$(subst CORNER,$(SETUP_CORNER),$(call layout_libs,$(1),synth))"

# $(call layout_libs,LEVEL,STAGE): routing and the final stage read the
# macro views of LEVEL_LAYOUT_MACRO_LIBS where a level has them, so that
# their repairs hold the top to its budgets. Synthesis, placement and the
# clock tree read the views that sign-off reads. Against the budget views
# the tree builder gave the issue unit's port registers a branch 0.54 ns
# late, and the placement took 1155 tracks at the hub's densest cut, 65
# over the bus plan's share (run R21).
layout_libs = $(if $(filter route final,$(2)),$(or $($(1)_LAYOUT_MACRO_LIBS),$($(1)_MACRO_LIBS)),$($(1)_MACRO_LIBS))

# LEVEL RULES
define level_rules
$(1)-synth: $(BUILD)/$($(1)_NAME)/synth/stamp
$(BUILD)/$($(1)_NAME)/synth/stamp: $($(1)_NEEDS) FORCE
	$$(call run_stage,$($(1)_NAME) synth,$$(EMU_MODE) $$($(1)_PARAMS),$$(call synth_env,$(1)) $$(synthesize),$$(synth_SCRIPTS) $$($(1)_RTL) $$($(1)_SDC) $$(subst CORNER,$(SETUP_CORNER),$$(call layout_libs,$(1),synth)))

$(1)-floorplan: $(BUILD)/$($(1)_NAME)/floorplan/stamp
$(BUILD)/$($(1)_NAME)/floorplan/stamp: $(BUILD)/$($(1)_NAME)/synth/stamp $($(1)_NEEDS) FORCE
	$$(call run_stage,$($(1)_NAME) floorplan,$$(EMU_MODE) $$($(1)_PARAMS) $$(EMU_SETTINGS),$$(call layout_env,$(1),floorplan) $$(call layout,flow/lib/floorplan.tcl,$$(@D)/floorplan.log),$$(floorplan_SCRIPTS) $$(call level_files,$($(1)_NAME),floorplan) $$($(1)_SDC) $$($(1)_MACRO_LEFS) $$(call result_synth,$($(1)_NAME)))

$(1)-place: $(BUILD)/$($(1)_NAME)/place/stamp
$(BUILD)/$($(1)_NAME)/place/stamp: $(BUILD)/$($(1)_NAME)/floorplan/stamp FORCE
	$$(call run_stage,$($(1)_NAME) place,$$(EMU_MODE) $$($(1)_PARAMS) $$(EMU_SETTINGS),$$(call layout_env,$(1),place) $$(call layout,flow/lib/place.tcl,$$(@D)/place.log),$$(place_SCRIPTS) $$(call level_files,$($(1)_NAME),place) $$($(1)_SDC) $$(call result_layout,$($(1)_NAME),floorplan))

$(1)-cts: $(BUILD)/$($(1)_NAME)/cts/stamp
$(BUILD)/$($(1)_NAME)/cts/stamp: $(BUILD)/$($(1)_NAME)/place/stamp FORCE
	$$(call run_stage,$($(1)_NAME) cts,$$(EMU_MODE) $$($(1)_PARAMS) $$(EMU_SETTINGS),$$(call layout_env,$(1),cts) $$(call layout,flow/lib/cts.tcl,$$(@D)/cts.log),$$(cts_SCRIPTS) $$(call level_files,$($(1)_NAME),cts) $$($(1)_SDC) $$(call result_layout,$($(1)_NAME),place))

$(1)-route: $(BUILD)/$($(1)_NAME)/route/stamp
$(BUILD)/$($(1)_NAME)/route/stamp: $(BUILD)/$($(1)_NAME)/cts/stamp FORCE
	$$(call run_stage,$($(1)_NAME) route,$$(EMU_MODE) $$($(1)_PARAMS) $$(EMU_SETTINGS),$$(call layout_env,$(1),route) $$(call layout,flow/lib/route.tcl,$$(@D)/route.log),$$(route_SCRIPTS) $$(call level_files,$($(1)_NAME),route) $$($(1)_SDC) $$(call result_layout,$($(1)_NAME),cts))

$(1)-final: $(BUILD)/$($(1)_NAME)/final/stamp
$(BUILD)/$($(1)_NAME)/final/stamp: $(BUILD)/$($(1)_NAME)/route/stamp $($(1)_GDS_NEEDS) FORCE
	$$(call run_stage,$($(1)_NAME) final,$$(EMU_MODE) $$($(1)_PARAMS) $$(EMU_SETTINGS),$$(call layout_env,$(1),final) $$(call layout,flow/lib/final.tcl,$$(@D)/final.log) && $$(call gds,$(1),$$(@D)),$$(final_SCRIPTS) flow/gds.py $$(call level_files,$($(1)_NAME),final) $$($(1)_SDC) $$($(1)_MACRO_GDS) $$(call result_layout,$($(1)_NAME),route))

$(1)-picture: $(BUILD)/$($(1)_NAME)/picture/stamp
$(BUILD)/$($(1)_NAME)/picture/stamp: $(BUILD)/$($(1)_NAME)/$($(1)_PICTURE_STAGE)/stamp FORCE
	$$(call run_stage,$($(1)_NAME) picture,$($(1)_PICTURE_STAGE),$$(call picture,$(1),$(BUILD)/$($(1)_NAME)/$($(1)_PICTURE_STAGE),$$(@D)),flow/picture.py flow/stamp.sh $(BUILD)/$($(1)_NAME)/$($(1)_PICTURE_STAGE)/$($(1)_NAME).def)

$(1)-ci: $(1)-$($(1)_CI_STAGE)

$(1)-equivalence: $(BUILD)/$($(1)_NAME)/equivalence/stamp
$(BUILD)/$($(1)_NAME)/equivalence/stamp: $(BUILD)/$($(1)_NAME)/$($(1)_CI_STAGE)/stamp FORCE
	$$(call run_stage,$($(1)_NAME) equivalence,$($(1)_CI_STAGE),$$(call equivalence,$$(@D)/work,$($(1)_NAME),$(BUILD)/$($(1)_NAME)/$($(1)_CI_STAGE)/$($(1)_NAME).v,$(BUILD)/$($(1)_NAME)/synth/stages,$$(abspath $$(call liberty_at,$(1),$(SETUP_CORNER))),$($(1)_BLACKBOXES),$($(1)_CLOCKS),$($(1)_RTL),$($(1)_EQUIVALENCE)),$$(COMMON) $$($(1)_RTL) $$(call liberty_at,$(1),$(SETUP_CORNER)) $(BUILD)/$($(1)_NAME)/$($(1)_CI_STAGE)/$($(1)_NAME).v)

.PHONY: $(foreach stage,synth floorplan place cts route final picture ci equivalence,$(1)-$(stage))
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth: $(LEVELS:%=%-synth)
floorplan: $(LEVELS:%=%-floorplan)
place: $(LEVELS:%=%-place)
cts: $(LEVELS:%=%-cts)
route: $(LEVELS:%=%-route)
final: $(LEVELS:%=%-final)
pictures: $(LEVELS:%=%-picture)
all: cluster-final cluster-views cluster-picture top-final top-picture

# HAND-OFF VIEWS OF THE CLUSTER
# One session writes the LEF abstract and one session each corner's Liberty,
# from the constraints in view mode, which leave out the driving cells.
views: cluster-views
cluster-views: $(CLUSTER_VIEWS)/stamp
$(CLUSTER_VIEWS)/stamp: $(BUILD)/emu_cluster/$(cluster_VIEW_STAGE)/stamp FORCE
	$(call run_stage,emu_cluster views,view,$(foreach corner,abstract $(CORNERS),EMU_VIEW=$(corner) EMU_MODE=view EMU_VIEW_STAGE=$(cluster_VIEW_STAGE) $(call layout_env,cluster,views) $(call layout,flow/lib/views.tcl,$(@D)/views_$(corner).log) &&) true,$(views_SCRIPTS) $(cluster_SDC) $(call result_layout,emu_cluster,$(cluster_VIEW_STAGE)))

# SRAM AND CELL VIEWS
# Run-time copies of the kit's views: antenna gate area on the SRAM LEF's
# inputs, no 0.04 ns transition limit on address and mask pins in the
# SRAM Liberty (the limit stays in sign-off), and the cells' LEF with no
# gate area on the diode cell, which the layout stages read.
macros: $(MACROS)/stamp
$(MACROS)/stamp: FORCE
	$(call run_stage,macros,$(SRAM),tclsh flow/macro_views.tcl $(SRAM) $(MACROS),flow/macro_views.tcl flow/stamp.sh $(SRAM_KIT_LEF) $(SRAM_KIT_LIB) $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef)

# CI
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/emu_cluster $(BUILD)/emu_top $(MACROS) $(HANDOFF) $(ECO) $(BUILD)/compact $(BUILD)/derivative

FORCE:

-include $(filter-out tools/flow.mk,$(wildcard */*.mk))
