# The top bench's runs in the four-state simulator, beside sign-off's
# two-state build. Every run of BENCH_DESIGN must end in BENCH PASS.
# BENCH_FILES lists the sources, which a patched copy can replace.
BENCH_DESIGN ?= designs/emu_top.json
BENCH_FILES ?= tb/files.f
BENCH_KIT := $(PDK_ROOT)/sky130A/libs.ref
BENCH_MODELS := $(BENCH_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(BENCH_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
  $(BENCH_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
BENCH_LOGS := $(BUILD)/bench-four-state

.PHONY: bench-four-state
bench-four-state:
	@rm -rf $(BENCH_LOGS) && mkdir -p $(BENCH_LOGS)
	@python3 -c "import json; print('\n'.join(json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))" > $(BENCH_LOGS)/runs.txt
	@test -s $(BENCH_LOGS)/runs.txt || { echo "bench-four-state: no runs found"; exit 1; }
	@failed=0; while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  $(call simulate_cells,-f $(BENCH_FILES),$(BENCH_MODELS),emu_top_tb,FUNCTIONAL UNIT_DELAY=,$$args +period_ns=9.6) \
	    > $(BENCH_LOGS)/$$name.log 2>&1; \
	  if [ "$$(grep -v '^ *$$' $(BENCH_LOGS)/$$name.log | grep -c '^BENCH PASS')" -ge 1 ] \
	     && ! grep -q 'BENCH FAIL\|Assertion failed\|ERROR' $(BENCH_LOGS)/$$name.log; then \
	    echo "PASS $$name"; else echo "FAIL $$name, see $(BENCH_LOGS)/$$name.log"; failed=1; fi; \
	done < $(BENCH_LOGS)/runs.txt; exit $$failed
