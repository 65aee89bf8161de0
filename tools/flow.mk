# SYNTHESIS
# The script reads its inputs from SYNTH_* variables of the environment.
synthesize = gatesyn tools/synth.tcl

# LAYOUT
# $(call layout,SCRIPT,LOG) runs one stage script in a fresh session. The
# scripts take their thread count from NUM_THREADS in the environment, so
# that the command, which the stage's stamp covers, does not hold it.
layout = laypnr -exit -no_splash -log $(2) $(1)

# SIMULATOR
# $(call simulate,FILELIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# EQUIVALENCE
# $(call equivalence,FOLDER,TOP,NETLIST,STAGES,LIBS,BLACKBOXES,CLOCKS,RTL,CLAIM)
# proves a layout netlist equal to the RTL with scan_en held at 0. The scan
# outputs are left out of both designs, since the RTL ties them. The scan
# inputs of hardened blocks are tied low in both, because the chains of the
# layout feed them and the RTL does not. The block's own proof holds its
# scan inputs free with scan_en at 0, so nothing is lost. The checker
# refuses inputs in its working folder and paths through links, so the
# inputs are copied one folder below the real folder, and libraries are
# given by absolute path.
#
# CLAIM is the checker's mode, replace by default: every power-up of the
# netlist acts as one of the RTL. A level whose clock gates the layout copies
# takes settled (the two agree after four clock ticks), because the latch of
# each copy powers up on its own.
block_scan_in = perl -0pi -e 's!\.scan_in\(\s*(\{[^}]*\}|[^()]*?)\s*\)!my $$c = $$1; my $$w = $$c =~ /^\{/ ? 1 + ($$c =~ tr/,//) : ($$c =~ /\[(\d+):(\d+)\]/ ? $$1 - $$2 + 1 : 1); ".scan_in($${w}\x27b0)"!ge'

equivalence = rm -rf $(1) && mkdir -p $(1)/inputs && cp -r $(4) $(1)/inputs/stages && \
  perl -0pe 's/,\s*scan_out\)/)/; s/,\s*scan_out\s*,/,/; s/\(\s*scan_out\s*,/(/; s/^(\s*)output (\[\d+:0\] )?scan_out;/$$1wire $$2scan_out;/m' $(3) > $(1)/inputs/netlist.v && \
  gatesyn ref --top $(2) $(foreach lib,$(5),--lib $(lib)) $(foreach box,$(6),--blackbox $(box)) \
    --remove-port scan_out --findings $(1)/inputs/findings.txt -o $(1)/inputs/reference.v $(8) && \
  $(block_scan_in) $(1)/inputs/netlist.v $(1)/inputs/reference.v && \
  printf '%s\n' \
    "input_paths:" \
    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
    "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
    "verilog_design1_top: '$(2)'" \
    "verilog_design2_top: '$(2)'" \
    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(5),'$(lib)'))]" \
    "mode: $(or $(9),replace)" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(7),'$(clock)'))]" \
    $(if $(word 2,$(7)),"control_rule: off") \
    "constants: {scan_en: 0}" \
    "hints: ['inputs/stages']" \
    "budget_wall_s: 1800" \
    "threads: $${NUM_THREADS}" \
    "report_json: 'report.json'" \
    "log_file: 'equivalence.log'" \
    > $(1)/job.yaml && \
  cd -P $(1) && eqcheck --config job.yaml

comma := ,
empty :=
space := $(empty) $(empty)

# CELL-LEVEL SIMULATION
# $(call simulate_cells,SOURCES,MODELS,TOP,DEFINES,PLUSARGS) compiles and
# runs in one step, in four states from an unknown start. MODELS are the
# kit's cell and macro models, read only for the modules that the sources
# use. DEFINES are NAME or NAME=VALUE. Specify blocks are left out, so that
# cells switch in zero time, or after the flops' UNIT_DELAY.
simulate_cells = poppy sim --timescale 1ns/1ps -nospecify --threads $${NUM_THREADS} \
  $(foreach define,$(4),-D$(define)) $(1) $(foreach model,$(2),-v $(model)) --top $(3) $(5)
