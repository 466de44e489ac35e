# Testbench at other pixel lane counts

LANES_COUNTS  := 13 14 15 16
LANES_RUNS    := formats stream
LANES_JOBS    ?= 4
LANES_THREADS ?= 2
CORE_PERIOD   := 0.941
KIT_VERILOG   := $(FLOW_HOME)/platforms/asap7/verilog
RTL_FILES     := rtl/pta_pkg.sv $(filter-out rtl/pta_pkg.sv,$(wildcard rtl/*.sv))
LANES_TARGETS := $(addprefix lanes,$(LANES_COUNTS))

.PHONY: lanes $(LANES_TARGETS)

# Build the lane counts side by side, each Verilator on LANES_THREADS threads.
lanes:
	$(MAKE) --no-print-directory -j $(LANES_JOBS) --output-sync=target $(LANES_TARGETS)
	@echo "lanes: every run passed at $(LANES_COUNTS) lanes"

$(LANES_TARGETS): lanes%:
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	mkdir -p build/lanes$*
	# The kit's SRAM models OR a write into the old word; the copies write it.
	for ram in fakeram_256x128 fakeram_256x64; do \
	  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $(KIT_VERILOG)/$$ram.v > build/lanes$*/$$ram.v; \
	  grep -q 'mem\[addr_in\] <= wd_in;' build/lanes$*/$$ram.v || { echo "$$ram: write not corrected"; exit 1; }; \
	done
	verilator --binary --timing -j $(LANES_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module pta_slice_tb \
	  -GPIXEL_LANES=$* +define+PTA_LANES_OVERRIDE --Mdir build/lanes$*/obj -o pta_slice_tb \
	  $(RTL_FILES) build/lanes$*/fakeram_256x128.v build/lanes$*/fakeram_256x64.v \
	  $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/pta_slice_tb.sv > build/lanes$*/build.log 2>&1 \
	  || { tail -n 20 build/lanes$*/build.log; exit 1; }
	for run in $(LANES_RUNS); do \
	  echo "lanes$*: run $$run"; \
	  build/lanes$*/obj/pta_slice_tb +test=$$run +period_ns=$(CORE_PERIOD) > build/lanes$*/$$run.log 2>&1; \
	  grep -E '^(ERROR|BENCH)|packet cost of' build/lanes$*/$$run.log | head -n 20; \
	  test "$$(grep -v '^- ' build/lanes$*/$$run.log | tail -n 1)" = "BENCH PASS" || exit 1; \
	  ! grep -q 'BENCH FAIL' build/lanes$*/$$run.log || exit 1; \
	done
	@echo "lanes$*: every run passed"
