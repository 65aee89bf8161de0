# FLAT TIMING AND CLOCK TREE
# Both checks link the top's netlist of FLAT_STAGE flat with the netlist of
# the cluster stage that its views came from, and read parasitics that
# scripts/flat_extract.tcl extracts afresh from both databases. One corner
# is timed a session. The checks build nothing, so a missing stage fails
# them.
FLAT_STAGE ?= final
FLAT_THREADS ?= 4
FLAT := $(BUILD)/flat/$(FLAT_STAGE)
FLAT_MODES := func shift
FLAT_CORNERS := ss_100C_1v60 ff_n40C_1v95
CLOCK_INSERTION_LIMIT ?= 6.0
CLOCK_SKEW_LIMIT ?= 0.8

flat_databases := $(BUILD)/emu_top/$(FLAT_STAGE)/emu_top.odb $(BUILD)/emu_cluster/$(cluster_VIEW_STAGE)/emu_cluster.odb
flat_env = NUM_THREADS=$(FLAT_THREADS) FLAT_TOP=$(BUILD)/emu_top/$(FLAT_STAGE)/emu_top.v \
  FLAT_BLOCKS=emu_cluster=$(BUILD)/emu_cluster/$(cluster_VIEW_STAGE)/emu_cluster.v \
  FLAT_MACRO_LIBS="$(filter-out $(CLUSTER_VIEWS)/%,$(top_MACRO_LIBS))"

# $(call flat_session,SCRIPT,MODE,CORNER,OUTPUT,SETTINGS) runs one session
# and keeps its lines in OUTPUT.out. SETTINGS may replace the constraints
# (FLAT_SDC) or the parasitics folder (FLAT_PARASITICS).
flat_session = FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_REPORTS=$(patsubst %/,%,$(dir $(4))) $(flat_env) \
  FLAT_SDC=$(top_SDC) FLAT_PARASITICS=$(FLAT)/parasitics env $(5) \
  $(call layout,$(1),$(4).log) > $(4).out 2>&1
flat_lines = grep -E '^((FLAT|PATH|BOUNDARY|BUDGET|ARCS|VIEW|CLOCK|PASS|FAIL) |parasitics:|sinks:)' $(1).out || tail -n 20 $(1).out

# TIMING VIEWS
# The functional sessions also write the flat timing at the cluster ports
# and at the top's ports. A session of the top linked with the cluster's
# views, and one of a wrapper around the top's own views, then time the
# same arcs and fail on a view that promises more than FLAT_VIEW_TOLERANCE
# beyond flat timing (doc/timing.rst, Timing views). FLAT_VIEW_LEVELS names
# the levels whose views are compared.
FLAT_VIEW_TOLERANCE ?= 0.010
FLAT_VIEW_LEVELS ?= cluster top
TOP_VIEWS ?= $(BUILD)/handoff/emu_top/emu_top_CORNER.lib
cluster_view_settings = FLAT_BLOCKS= FLAT_MACRO_LIBS="$(top_MACRO_LIBS)" FLAT_VIEW_OF=emu_cluster FLAT_VIEW_PORTS=block

top_view_settings = FLAT_BLOCKS= FLAT_MACRO_LIBS="$(MACROS)/$(SRAM).lib $(TOP_VIEWS)" FLAT_VIEW_OF=emu_top FLAT_VIEW_PORTS=top

# Each level's views are compared in the mode of the top's constraints in
# which they were written: the cluster's inside the top's func mode, the
# top's own in its view mode, which times the reset releases from their
# clocks as the views do.
cluster_VIEW_MODE := func
top_VIEW_MODE := view

# $(call view_session,LEVEL,CORNER,OUTPUT,ARCS,SETTINGS) compares the views
# of LEVEL with the flat table ARCS of the same corner.
view_session = $(call flat_session,scripts/view_timing.tcl,$($(1)_VIEW_MODE),$(2),$(3),$($(1)_view_settings) \
  FLAT_ARCS=$(4) FLAT_VIEW_TOLERANCE=$(FLAT_VIEW_TOLERANCE) $(5))

.PHONY: flat-parasitics flat-timing clock-tree-check flat-timing-faults clock-tree-check-faults
flat-parasitics:
	@mkdir -p $(FLAT)/parasitics
	@for database in $(flat_databases); do \
	  log=$(FLAT)/parasitics/$$(basename $$database .odb); \
	  NUM_THREADS=$(FLAT_THREADS) FLAT_DATABASE=$$database FLAT_PARASITICS=$(FLAT)/parasitics FLAT_CORNERS="$(FLAT_CORNERS)" \
	    $(call layout,scripts/flat_extract.tcl,$$log.log) > $$log.out 2>&1 || \
	    { tail -n 20 $$log.out; echo "flat-parasitics: FAIL on $$database"; exit 1; }; \
	done; \
	echo "flat-parasitics: $(FLAT_STAGE) top and $(cluster_VIEW_STAGE) cluster extracted at $(FLAT_CORNERS)"

# The slow corner is timed for setup and the fast one for hold, in both
# modes, and then the views at both corners. Every session runs, and the
# target fails if any of them does.
flat-timing: flat-parasitics
	@mkdir -p $(FLAT)/timing
	@rm -f $(FLAT)/timing/*.arcs.tsv $(FLAT)/timing/*.views.tsv
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call flat_session,scripts/flat_timing.tcl,$$mode,$$corner,$(FLAT)/timing/$${mode}_$$corner) || failed=$$((failed + 1)); \
	    $(call flat_lines,$(FLAT)/timing/$${mode}_$$corner); \
	  done; \
	done; \
	for corner in $(FLAT_CORNERS); do \
	  true; \
	  $(if $(filter top,$(FLAT_VIEW_LEVELS)),\
	    $(call flat_session,scripts/flat_timing.tcl,view,$$corner,$(FLAT)/timing/view_$$corner) || failed=$$((failed + 1)); \
	    $(call flat_lines,$(FLAT)/timing/view_$$corner);) \
	  $(foreach level,$(FLAT_VIEW_LEVELS),\
	    $(call view_session,$(level),$$corner,$(FLAT)/timing/$(level)_views_$$corner,$(FLAT)/timing/$($(level)_VIEW_MODE)_$$corner.arcs.tsv) || failed=$$((failed + 1)); \
	    $(call flat_lines,$(FLAT)/timing/$(level)_views_$$corner);) \
	done; \
	echo "flat-timing: $(FLAT_STAGE) stage, $$failed sessions failed"; [ $$failed -eq 0 ]

clock-tree-check: flat-parasitics
	@mkdir -p $(FLAT)/clock
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  $(call flat_session,scripts/clock_tree.tcl,func,$$corner,$(FLAT)/clock/$$corner,CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)) || failed=$$((failed + 1)); \
	  $(call flat_lines,$(FLAT)/clock/$$corner); \
	done; \
	echo "clock-tree-check: $(FLAT_STAGE) stage, $$failed corners failed"; [ $$failed -eq 0 ]

# FAULTS
# Each fault spoils one input of the functional session at the slow corner,
# which must then fail with the line given here: the cluster's parasitics
# left out, cut short after 1000 nets, and a clock period of 7.0 ns in a
# copy of the constraints.
FLAT_FAULTS := missing-spef cut-spef short-period
missing-spef_SETTINGS = FLAT_PARASITICS=$$folder/parasitics
missing-spef_SHOWS := ^FAIL cannot read .*emu_cluster_ss_100C_1v60.spef
cut-spef_INJECT = awk '/^\*D_NET/ && ++nets > 1000 {exit} {print}' $(FLAT)/parasitics/emu_cluster_ss_100C_1v60.spef \
  > $$folder/parasitics/emu_cluster_ss_100C_1v60.spef
cut-spef_SETTINGS = FLAT_PARASITICS=$$folder/parasitics
cut-spef_SHOWS := ^FAIL [0-9]+ nets without parasitics
short-period_INJECT = sed 's/^\( *set clk_period\) 9\.6$$/\1 7.0/' $(top_SDC) > $$folder/$(notdir $(top_SDC)) && \
  grep -q 'set clk_period 7.0' $$folder/$(notdir $(top_SDC))
short-period_SETTINGS = FLAT_SDC=$$folder/$(notdir $(top_SDC))
short-period_SHOWS := ^FAIL func ss_100C_1v60 setup: WNS -

flat_fault = folder=$(FLAT)/faults/$(1); rm -rf $$folder; mkdir -p $$folder/parasitics; \
  cp $(FLAT)/parasitics/emu_top_*.spef $$folder/parasitics/; \
  if ! { $(or $($(1)_INJECT),true); }; then \
    echo "$(1): not injected"; missed=$$((missed + 1)); \
  elif $(call flat_session,scripts/flat_timing.tcl,func,ss_100C_1v60,$$folder/run,$($(1)_SETTINGS)); then \
    echo "$(1): the check passed"; missed=$$((missed + 1)); \
  elif grep -E '$($(1)_SHOWS)' $$folder/run.out | sed 's|^|$(1): |' | grep .; then \
    echo "$(1): failed as expected"; \
  else \
    tail -n 20 $$folder/run.out; echo "$(1): failed for another reason"; missed=$$((missed + 1)); \
  fi;

# The slow corner's session of the top reads the cluster's fast view, whose
# earlier arcs must show as optimism. A flat session in the fault's folder
# writes the table that it is compared with.
VIEW_FAULTS := fast-view
fast-view_SETTINGS = FLAT_MACRO_LIBS="$(MACROS)/$(SRAM).lib $(CLUSTER_VIEWS)/emu_cluster_ff_n40C_1v95.lib"
fast-view_SHOWS := ^FAIL ss_100C_1v60 setup: the view of emu_cluster is optimistic by

view_fault = folder=$(FLAT)/faults/$(1); rm -rf $$folder; mkdir -p $$folder; \
  if ! $(call flat_session,scripts/flat_timing.tcl,func,ss_100C_1v60,$$folder/flat); then \
    tail -n 20 $$folder/flat.out; echo "$(1): the flat session failed"; missed=$$((missed + 1)); \
  elif $(call view_session,cluster,ss_100C_1v60,$$folder/run,$$folder/func_ss_100C_1v60.arcs.tsv,$($(1)_SETTINGS)); then \
    echo "$(1): the check passed"; missed=$$((missed + 1)); \
  elif grep -E '$($(1)_SHOWS)' $$folder/run.out | sed 's|^|$(1): |' | grep .; then \
    echo "$(1): failed as expected"; \
  else \
    tail -n 20 $$folder/run.out; echo "$(1): failed for another reason"; missed=$$((missed + 1)); \
  fi;

flat-timing-faults: flat-parasitics
	@missed=0; $(foreach fault,$(FLAT_FAULTS),$(call flat_fault,$(fault))) \
	  $(foreach fault,$(VIEW_FAULTS),$(call view_fault,$(fault))) \
	  echo "flat timing faults: $$missed missed"; [ $$missed -eq 0 ]

# A limit of 1.0 ns on insertion must fail the clock check at the slow
# corner.
clock-tree-check-faults: flat-parasitics
	@mkdir -p $(FLAT)/faults/insertion
	@if $(call flat_session,scripts/clock_tree.tcl,func,ss_100C_1v60,$(FLAT)/faults/insertion/run,CLOCK_INSERTION_LIMIT=1.0 CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)); then \
	  echo "insertion: the check passed"; exit 1; \
	fi; \
	grep -E '^FAIL clk ss_100C_1v60 all: insertion [0-9.]+ ns at .*, over 1.0 ns' $(FLAT)/faults/insertion/run.out || \
	  { tail -n 20 $(FLAT)/faults/insertion/run.out; echo "insertion: failed for another reason"; exit 1; }; \
	echo "insertion: failed as expected"
