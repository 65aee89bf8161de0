# FLOORPLAN AND SCAN CHECKS
# A level is checked on its database of CHECK_STAGE, read from the DEF
# where the stage writes one. The check builds nothing, so a missing
# database fails it.
CHECK_STAGE ?= place
CHECKS := $(BUILD)/checks
CHECK_FAULTS := $(BUILD)/check-faults

check_database = $(firstword $(wildcard $(BUILD)/$($(1)_NAME)/$(CHECK_STAGE)/$($(1)_NAME).def) \
  $(BUILD)/$($(1)_NAME)/$(CHECK_STAGE)/$($(1)_NAME).odb)
check_env = EMU_LEVEL=$($(1)_NAME) EMU_MACRO_LEFS="$($(1)_MACRO_LEFS)"

.PHONY: $(LEVELS:%=%-check-floorplan) check-floorplan-faults
$(LEVELS:%=%-check-floorplan): %-check-floorplan:
	@mkdir -p $(CHECKS)
	@$(call check_env,$*) EMU_CHECK_DB=$(call check_database,$*) \
	  $(call layout,scripts/check_floorplan.tcl,$(CHECKS)/$*.log) > $(CHECKS)/$*.out 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) |^$($*_NAME): ' $(CHECKS)/$*.out || tail -n 20 $(CHECKS)/$*.out; exit $$status

# FAULTS
# Each fault is written into a copy of the level's database by
# tests/cases/faults/inject.tcl. The check must fail on the copy with every
# check named after the fault, and with no other check that passes on the
# database itself. The routing fault changes the settings only.
cluster_FAULTS := utilization=utilization pin-edge=pin_edge supply-pin=supply_pins met5-wire=layers \
  routing=routing_layers broken-chain=scan_chains+scan_cover+scan_ends skipped-flop=scan_cover
top_FAULTS := stretched-die=aspect+top_pins+channels turned-sram=sram_orient+sram_dout1 \
  turned-cluster=cluster_orient+cluster_pins port-edge=top_pins cell-in-halo=keepout \
  wide-channel=channels+keepout routing=routing_layers missed-cluster=scan_chains+scan_ends \
  pclk-flop=scan_domains sync-at-end=scan_ends
FAULT_SETTINGS := set routing_layers {met1 met3}
failed_checks = sed -n 's/^FAIL \([a-z_0-9]*\):.*/\1/p' $(1) | tr '\n' ' '

run_faults = $(call check_env,$(1)) EMU_CHECK_DB=$(call check_database,$(1)) \
    $(call layout,scripts/check_floorplan.tcl,$(CHECK_FAULTS)/$(1).log) > $(CHECK_FAULTS)/$(1).out 2>&1; \
  base=" $$($(call failed_checks,$(CHECK_FAULTS)/$(1).out))"; \
  [ "$$base" = " " ] || echo "$(1): fails on its own database too:$$base"; \
  for entry in $($(1)_FAULTS); do \
    fault=$(1)-$$(echo $$entry | cut -d= -f1); expected=" $$(echo $$entry | cut -d= -f2 | tr + ' ') "; \
    out=$(CHECK_FAULTS)/$$fault; settings=; \
    case $$fault in *-routing) settings='$(FAULT_SETTINGS)';; esac; \
    if ! $(call check_env,$(1)) EMU_CHECK_DB=$(call check_database,$(1)) EMU_FAULT=$$fault EMU_FAULT_DEF=$$out.def \
        $(call layout,tests/cases/faults/inject.tcl,$$out.inject.log) > $$out.inject.out 2>&1; then \
      echo "$$fault: not injected, see $$out.inject.out"; missed=$$((missed + 1)); continue; \
    fi; \
    EMU_SETTINGS="$$settings" $(call check_env,$(1)) EMU_CHECK_DB=$$out.def \
      $(call layout,scripts/check_floorplan.tcl,$$out.log) > $$out.out 2>&1 && \
      { echo "$$fault: the check passed"; missed=$$((missed + 1)); }; \
    failed=" $$($(call failed_checks,$$out.out))"; \
    for check in $$expected; do \
      grep -m 1 "^FAIL $$check:" $$out.out | sed "s|^|$$fault: |" | grep . || \
        { echo "$$fault: $$check did not fail"; missed=$$((missed + 1)); }; \
    done; \
    for check in $$failed; do \
      case "$$expected$$base" in *" $$check "*) ;; *) echo "$$fault: $$check failed as well"; missed=$$((missed + 1));; esac; \
    done; \
  done;

check-floorplan-faults:
	@mkdir -p $(CHECK_FAULTS)
	@missed=0; $(foreach level,$(LEVELS),$(call run_faults,$(level))) \
	  echo "floorplan faults: $$missed missed"; [ $$missed -eq 0 ]

# The stage each level reaches in CI, for the CI script.
.PHONY: print-cluster-ci-stage print-top-ci-stage
print-cluster-ci-stage:
	@echo $(cluster_CI_STAGE)
print-top-ci-stage:
	@echo $(top_CI_STAGE)

# Both levels to GDS, the sign-off command at each and the project's own
# checks. It takes over an hour and runs outside CI.
.PHONY: signoff
signoff:
	BUILD=$(BUILD) NUM_THREADS=$(NUM_THREADS) scripts/signoff.sh
