# SYNTHESIS
# The script reads its inputs from SYNTH_* variables of the environment.
synthesize = gatesyn tools/synth.tcl

# LAYOUT
# $(call layout,SCRIPT,LOG) runs one stage script in a fresh session.
layout = laypnr -exit -no_splash -threads $(NUM_THREADS) -log $(2) $(1)

# SIMULATOR
# $(call simulate,FILELIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# EQUIVALENCE
# $(call equivalence,FOLDER,TOP,NETLIST,STAGES,LIBS,BLACKBOXES,CLOCKS,RTL)
# proves a layout netlist equal to the RTL with scan_en held at 0. The scan
# outputs are left out of both designs, since the RTL ties them. The checker
# refuses inputs in its working folder and paths through links, so the
# inputs are copied one folder below the real folder.
equivalence = rm -rf $(1) && mkdir -p $(1)/inputs && cp -r $(4) $(1)/inputs/stages && \
  perl -0pe 's/,\s*scan_out\)/)/; s/^(\s*)output (\[\d+:0\] )?scan_out;/$$1wire $$2scan_out;/m' $(3) > $(1)/inputs/netlist.v && \
  gatesyn ref --top $(2) $(foreach lib,$(5),--lib $(lib)) $(foreach box,$(6),--blackbox $(box)) \
    --remove-port scan_out --findings $(1)/inputs/findings.txt -o $(1)/inputs/reference.v $(8) && \
  printf '%s\n' \
    "input_paths:" \
    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
    "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
    "verilog_design1_top: '$(2)'" \
    "verilog_design2_top: '$(2)'" \
    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(5),'$(lib)'))]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(7),'$(clock)'))]" \
    $(if $(word 2,$(7)),"control_rule: off") \
    "constants: {scan_en: 0}" \
    "hints: ['inputs/stages']" \
    "budget_wall_s: 1800" \
    "threads: $(NUM_THREADS)" \
    "report_json: 'report.json'" \
    "log_file: 'equivalence.log'" \
    > $(1)/job.yaml && \
  cd -P $(1) && eqcheck --config job.yaml

comma := ,
empty :=
space := $(empty) $(empty)
