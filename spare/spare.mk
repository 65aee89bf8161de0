# RELEASE 2.1: SPARE CELLS
# The spare cluster (emu_cluster_spare) and the spare derivative
# (emu_top_compact_spare) are built in $(SPARE) by the rules of the 1.0
# cluster, the 1.1 sources and the derivative, run again with BUILD=$(SPARE)
# and these settings: the 1.1 sources with the patches of the CSR fix and
# of the spares, the spare cluster's settings for the cluster's stages, and
# the spare top's settings for the derivative's stages. $(SPARE) thus holds
# its own macro views, the spare cluster in emu_cluster, the patched sources
# and the top's synthesis in eco, and the spare top in derivative/emu_top.
SPARE := $(BUILD)/spare
SPARE_SRC := $(SPARE)/eco/src
SPARE_CLUSTER_FLOW := flow/lib/spare.tcl flow/emu_cluster_spare/spare.tcl flow/emu_cluster_spare/floorplan.tcl \
  flow/emu_cluster_spare/places.tcl flow/emu_top/reset_tree.tcl
SPARE_TOP_FLOW := flow/emu_top_compact_spare/spare.tcl flow/emu_top_compact_spare/places.tcl
spare_settings = BUILD=$(SPARE) LAYOUT_COMMON="$(LAYOUT_COMMON) $(SPARE_CLUSTER_FLOW)" \
  EMU_SETTINGS='source flow/emu_cluster_spare/spare.tcl' ECO_PATCHES="$(ECO_PATCHES) fix/rtl.patch fix/tb.patch spare/rtl.patch" \
  cluster_RTL="$(addprefix $(SPARE_SRC)/,$(cluster_RTL) rtl/emu_spare_group.sv)" \
  cluster_NEEDS="$(SPARE)/macros/stamp $(SPARE_SRC)/stamp" \
  eco_RTL="$(addprefix $(SPARE_SRC)/,$(top_RTL) rtl/emu_spare_group.sv)" \
  DERIVATIVE_SETTINGS=flow/emu_top_compact_spare/spare.tcl DERIVATIVE_INPUTS="$(SPARE_TOP_FLOW)"
spare_make = $(MAKE) --no-print-directory $(spare_settings)

.PHONY: spare spare-cluster spare-top spare-src
spare: spare-cluster spare-top

# The spare cluster's design description is the 1.0 cluster's, with its
# RTL taken from the patched copies.
spare-src:
	@$(spare_make) eco-src
	@$(MAKE) --no-print-directory $(SPARE_SRC)/designs/emu_cluster/stamp

$(SPARE_SRC)/designs/emu_cluster/stamp: FORCE
	$(call run_stage,spare cluster design,2.1,sed -e 's|"rtl/emu_cluster.sv"|"rtl/emu_spare_group.sv"$(comma)\n    "rtl/emu_cluster.sv"|' \
	  -e 's|"rtl/|"$(SPARE_SRC)/rtl/|g' designs/emu_cluster.json > $(SPARE_SRC)/designs/emu_cluster.json,flow/stamp.sh designs/emu_cluster.json)

spare-cluster: spare-src
	@$(spare_make) cluster-final cluster-views cluster-picture

spare-top: spare-cluster
	@$(spare_make) derivative

# Any other target of the 1.0 cluster or the derivative, in $(SPARE):
# make spare-cluster-route, spare-derivative-place.
spare-cluster-% spare-derivative-% spare-eco-%: spare-src
	@$(spare_make) $(subst spare-,,$@)

# FOOTPRINT
# The spare cluster's abstract must have the size and pin shapes of the
# 1.0 cluster's, so that it drops into the derivative's floorplan. The check
# must fail on a copy with its pins moved.
.PHONY: spare-footprint spare-footprint-fault
spare-footprint:
	python3 scripts/lef_footprint.py $(CLUSTER_VIEWS)/emu_cluster.lef $(SPARE)/emu_cluster/views/emu_cluster.lef emu_cluster

spare-footprint-fault:
	@mkdir -p $(SPARE)/check-faults
	sed -f tests/cases/faults/spare_footprint.sed $(SPARE)/emu_cluster/views/emu_cluster.lef > $(SPARE)/check-faults/emu_cluster_moved_pins.lef
	@if python3 scripts/lef_footprint.py $(CLUSTER_VIEWS)/emu_cluster.lef $(SPARE)/check-faults/emu_cluster_moved_pins.lef emu_cluster; then \
	  echo "footprint check: passed on moved pins"; exit 1; fi; echo "footprint check: failed on moved pins, as it must"
