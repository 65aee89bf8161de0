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
	$(call run_stage,eco final,$(EMU_MODE),EMU_ECO_START=$(ECO_START) EMU_ECO_NETLIST=$(ECO)/emu_top/synth/emu_top.v \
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
