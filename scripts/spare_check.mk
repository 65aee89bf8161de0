# SPARE CELL CHECKS
# Each spare level is checked on its final database against the floorplan
# stage's, where its groups were placed. SPARE comes from spare/spare.mk,
# which is read after this file, so it is used in recipes alone.
SPARE_REACH ?= 100
SPARE_LEAVE_OUT ?= ^(rebuffer|load_slew|clkbuf|clkload|clkinv|hold|input|output|ANTENNA|antbuf|antload|split|wire|max_length|scan_out_buffer|PHY|TAP|place|reset_|bank[0-9]_)

# The top's strips: the south bank row, the band of clusters and hub, and
# the north bank row, split halfway across the channels between them.
SPARE_TOP_REGIONS ?= south 0 0 2355.2 754.0 band 0 754.0 2355.2 1819.6 north 0 1819.6 2355.2 2559.52

spare_cluster_db = $(SPARE)/emu_cluster/$(1)/emu_cluster.odb
spare_top_db = $(SPARE)/derivative/emu_top/$(1)/emu_top.odb

spare_check_env = EMU_SPARE_REACH=$(SPARE_REACH) EMU_SPARE_LEAVE_OUT='$(SPARE_LEAVE_OUT)'
spare_cluster_env = $(spare_check_env) EMU_MACRO_LEFS= EMU_SPARE_START=$(call spare_cluster_db,floorplan) \
  EMU_SPARE_PLACES=flow/emu_cluster_spare/places.tcl EMU_SPARE_REGIONS=
spare_top_env = $(spare_check_env) EMU_MACRO_LEFS="$(patsubst $(BUILD)/%,$(SPARE)/%,$(top_MACRO_LEFS))" \
  EMU_SPARE_START=$(call spare_top_db,floorplan) EMU_SPARE_PLACES=flow/emu_top_compact_spare/places.tcl \
  EMU_SPARE_REGIONS="$(SPARE_TOP_REGIONS)"

# $(call spare_check,LEVEL,DATABASE,OUT) runs the check and shows its items.
spare_check = $(spare_$(1)_env) EMU_CHECK_DB=$(2) $(call layout,scripts/spare_check.tcl,$(3).log) > $(3).out 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL) |^spare check: ' $(3).out || tail -n 20 $(3).out; exit $$status

.PHONY: spare-check-cluster spare-check-top spare-check-faults
spare-check-cluster:
	@mkdir -p $(SPARE)/checks
	@$(call spare_check,cluster,$(call spare_cluster_db,final),$(SPARE)/checks/emu_cluster)

spare-check-top:
	@mkdir -p $(SPARE)/checks
	@$(call spare_check,top,$(call spare_top_db,final),$(SPARE)/checks/emu_top)

# FAULTS
# Each fault is written into a copy of the routed spare cluster by
# tests/cases/faults/spare_inject.tcl. The check must fail on the copy with
# every item named after the fault, and with no other item that passes on
# the database itself. A spare cell moved off its place, or a group moved,
# also leaves its pins off the tie nets' wires. The nand2_2 that replaces a
# nand2_1 keeps its inputs under the wire's vias, so the ties item passes.
# The buffer that buffer-used puts on a flop's output still reaches the
# next scan data pin, so only the gate that it also drives fails.
SPARE_FAULTS := moved=places+ties swapped=count+places removed=count+places output-used=outputs \
  buffer-used=outputs tie-moved=ties unrouted=ties off-chain=flops off-clock=flops group-moved=reach+places+ties

spare-check-faults:
	@folder=$(SPARE)/check-faults; mkdir -p $$folder; missed=0; \
	$(spare_cluster_env) EMU_CHECK_DB=$(call spare_cluster_db,final) \
	  $(call layout,scripts/spare_check.tcl,$$folder/emu_cluster.log) > $$folder/emu_cluster.out 2>&1; \
	grep -q '^spare check: ' $$folder/emu_cluster.out || { echo "spare check: no result on the cluster itself"; exit 1; }; \
	base=" $$($(call failed_checks,$$folder/emu_cluster.out))"; \
	[ "$$base" = " " ] || echo "cluster: fails on its own database too:$$base"; \
	for entry in $(SPARE_FAULTS); do \
	  fault=$$(echo $$entry | cut -d= -f1); expected=" $$(echo $$entry | cut -d= -f2 | tr + ' ') "; out=$$folder/$$fault; \
	  if ! EMU_CHECK_DB=$(call spare_cluster_db,final) EMU_FAULT=$$fault EMU_FAULT_DB=$$out.odb \
	      $(call layout,tests/cases/faults/spare_inject.tcl,$$out.inject.log) > $$out.inject.out 2>&1; then \
	    echo "$$fault: not injected, see $$out.inject.out"; missed=$$((missed + 1)); continue; \
	  fi; \
	  $(spare_cluster_env) EMU_CHECK_DB=$$out.odb $(call layout,scripts/spare_check.tcl,$$out.log) > $$out.out 2>&1 && \
	    { echo "$$fault: the check passed"; missed=$$((missed + 1)); }; \
	  failed=" $$($(call failed_checks,$$out.out))"; \
	  for check in $$expected; do \
	    grep -m 1 "^FAIL $$check:" $$out.out | cut -c 1-200 | sed "s|^|$$fault: |" | grep . || \
	      { echo "$$fault: $$check did not fail"; missed=$$((missed + 1)); }; \
	  done; \
	  for check in $$failed; do \
	    case "$$expected$$base" in *" $$check "*) ;; *) echo "$$fault: $$check failed as well"; missed=$$((missed + 1));; esac; \
	  done; \
	done; \
	echo "spare faults: $(words $(SPARE_FAULTS)) injected, $$missed missed"; [ $$missed -eq 0 ]
