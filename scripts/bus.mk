# BUS PLAN CHECK
# The top's database of BUS_PLAN_STAGE is held to the tables of
# BUS_PLAN_DOC. Another stage can be tried, but the plan's figures come
# from the routed top. The check builds nothing, so a missing database
# fails it.
BUS_PLAN_STAGE ?= final
BUS_PLAN_THREADS ?= 4
BUS := $(BUILD)/bus
bus_plan_database = $(BUILD)/emu_top/$(BUS_PLAN_STAGE)/emu_top.odb

# PLAN AND GEOMETRY
# The 1.x top's plan, with one cut across the hub between the inner SRAMs
# over the height of the bank rows. Each cut is NAME=WEST/EAST, the macros
# that flank the hub by instance pattern. No bus may cross the outlines of
# BUS_PLAN_OUTLINES (clusters, srams). The derivative sets its own
# (scripts/compact.mk).
BUS_PLAN_DOC ?= doc/bus_plan.rst
BUS_PLAN_CUTS ?= hub=u_bank[01].*/u_bank[23].*
BUS_PLAN_OUTLINES ?= clusters
bus_plan_env = NUM_THREADS=$(BUS_PLAN_THREADS) EMU_MACRO_LEFS="$(top_MACRO_LEFS)" EMU_MACRO_LIBS="$(top_MACRO_LIBS)" \
  EMU_SDC=$(top_SDC) BUS_PLAN_CUTS="$(BUS_PLAN_CUTS)" BUS_PLAN_OUTLINES="$(BUS_PLAN_OUTLINES)"

# $(call bus_plan,DATABASE,OUTPUT[,PLAN]) runs the check and keeps its lines
# in OUTPUT.out. Only a run that ends with its summary line can pass.
bus_plan = $(bus_plan_env) BUS_PLAN_DOC=$(or $(3),$(BUS_PLAN_DOC)) EMU_CHECK_DB=$(1) \
  $(call layout,scripts/bus_plan.tcl,$(2).log) > $(2).out 2>&1

.PHONY: bus-plan-check bus-plan-measure bus-plan-faults
bus-plan-check:
	@mkdir -p $(BUS)
	@$(call bus_plan,$(bus_plan_database),$(BUS)/check); status=$$?; \
	  grep -E '^(PASS|FAIL) |^emu_top: ' $(BUS)/check.out || tail -n 20 $(BUS)/check.out; \
	  [ $$status -eq 0 ] && grep -q '^emu_top: every check passed' $(BUS)/check.out

# FIGURES
# The same run with the timing of the functional mode, which prints the
# measured figures of every bus for the plan's tables, and each cut's line
# under its name in capitals.
bus_plan_cut_names = $(foreach cut,$(BUS_PLAN_CUTS),$(firstword $(subst =, ,$(cut))))

bus-plan-measure:
	@mkdir -p $(BUS)
	@EMU_MODE=func BUS_PLAN_MEASURE=1 $(call bus_plan,$(bus_plan_database),$(BUS)/measure); \
	  grep -E "^(MEASURED|EDGES|$$(echo $(bus_plan_cut_names) | tr 'a-z ' 'A-Z|')) |^emu_top: " $(BUS)/measure.out || \
	  { tail -n 20 $(BUS)/measure.out; exit 1; }

# FAULTS
# Each fault of BUS_FAULTS is written into a DEF copy of the database by
# tests/cases/faults/bus_plan.tcl. Each of BUS_PLAN_FAULTS is a sed script
# that writes a bad copy of the plan, which the check then reads with the
# database itself. The check must fail with the checks named after the
# fault, and with no other check that passes on the database and plan.
BUS_FAULTS := moved-register=bank1_lo_dout/length+bank1_lo_dout/register_distance added-station=dispatch3/stations
BUS_PLAN_FAULTS ?=
bus_failed = sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(1) | tr '\n' ' '

bus-plan-faults:
	@mkdir -p $(BUS)/faults
	@$(call bus_plan,$(bus_plan_database),$(BUS)/faults/base); \
	  grep -q '^emu_top: ' $(BUS)/faults/base.out || { tail -n 20 $(BUS)/faults/base.out; echo "bus plan faults: no check on $(bus_plan_database)"; exit 1; }; \
	  base=" $$($(call bus_failed,$(BUS)/faults/base.out))"; \
	  [ "$$base" = " " ] || echo "base: fails on its own database too:$$base"; \
	  missed=0; \
	  for entry in $(BUS_FAULTS) $(addprefix plan:,$(BUS_PLAN_FAULTS)); do \
	    case $$entry in \
	      plan:*) script=$${entry#plan:}; script=$${script%%=*}; fault=$$(basename $$script .sed);; \
	      *) script=; fault=$${entry%%=*};; \
	    esac; \
	    expected=" $$(echo $${entry#*=} | tr + ' ') "; out=$(BUS)/faults/$$fault; \
	    if [ -n "$$script" ]; then \
	      sed -f $$script $(BUS_PLAN_DOC) > $$out.rst && ! cmp -s $(BUS_PLAN_DOC) $$out.rst || \
	        { echo "$$fault: no bad copy of $(BUS_PLAN_DOC) written"; missed=$$((missed + 1)); continue; }; \
	      echo "Fault: $$(diff $(BUS_PLAN_DOC) $$out.rst | grep -c '^>') lines of $(BUS_PLAN_DOC) changed by $$script"; \
	      $(call bus_plan,$(bus_plan_database),$$out,$$out.rst) && { echo "$$fault: the check passed"; missed=$$((missed + 1)); }; \
	    else \
	      if ! BUS_FAULT=$$fault BUS_FAULT_DEF=$$out.def $(bus_plan_env) EMU_CHECK_DB=$(bus_plan_database) \
	          $(call layout,tests/cases/faults/bus_plan.tcl,$$out.inject.log) > $$out.inject.out 2>&1; then \
	        echo "$$fault: not injected, see $$out.inject.out"; missed=$$((missed + 1)); continue; \
	      fi; \
	      grep '^Fault: ' $$out.inject.out; \
	      $(call bus_plan,$$out.def,$$out) && { echo "$$fault: the check passed"; missed=$$((missed + 1)); }; \
	    fi; \
	    grep -q '^emu_top: ' $$out.out || { tail -n 20 $$out.out; echo "$$fault: the check did not run"; missed=$$((missed + 1)); continue; }; \
	    for check in $$expected; do \
	      grep -F "FAIL $$check:" $$out.out | sed "s|^|$$fault: |" | grep . || \
	        { echo "$$fault: $$check did not fail"; missed=$$((missed + 1)); }; \
	    done; \
	    for check in $$($(call bus_failed,$$out.out)); do \
	      case "$$expected$$base" in *" $$check "*) ;; *) echo "$$fault: $$check failed as well"; missed=$$((missed + 1));; esac; \
	    done; \
	  done; \
	  echo "bus plan faults: $$missed missed"; [ $$missed -eq 0 ]
