# Testbench build and runs with Verilator

PYTHON        ?= python3
BENCH_OUT     ?= build/tb
BENCH_THREADS ?= 2

BENCH_DESIGN   := import json; design = json.load(open("design.json"))

BENCH_RTL      := $(shell $(PYTHON) -c '$(BENCH_DESIGN); print(" ".join(design["files"]))')
BENCH_FILES    := $(shell $(PYTHON) -c '$(BENCH_DESIGN); print(" ".join(design["bench"]["files"]))')
BENCH_TOP      := $(shell $(PYTHON) -c '$(BENCH_DESIGN); print(design["bench"]["top"])')
BENCH_PERIOD   := $(shell $(PYTHON) -c '$(BENCH_DESIGN); print(design["clocks"][0]["period_ns"])')

SRAM_MODELS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_KIT      := $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                  $(SRAM_MODELS)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
                  $(SRAM_MODELS)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
                  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(CELL_MODELS)/sg13g2_stdcell.v \
                  $(CELL_MODELS)/sg13g2_udp.v

BENCH_BINARY   := $(BENCH_OUT)/obj/V$(BENCH_TOP)

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES) $(wildcard tb/*.svh) design.json
	mkdir -p $(BENCH_OUT)
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL --x-assign unique --x-initial unique \
	  --top-module $(BENCH_TOP) -Itb --Mdir $(BENCH_OUT)/obj \
	  $(BENCH_KIT) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_OUT)/build.log 2>&1 \
	  || (tail -40 $(BENCH_OUT)/build.log; exit 1)

# Every plusargs entry of design.json, each run judged by its last line before the simulator's report
bench: $(BENCH_BINARY)
	@passed=0; failed=0; \
	$(PYTHON) -c '$(BENCH_DESIGN); print("\n".join(design["bench"]["plusargs"]))' > $(BENCH_OUT)/runs.txt; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_OUT)/$$(echo "$$name" | tr '=,' '_-').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$plusargs +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  printf '%-24s %-4s %6.2f s  %s\n' "$$name" $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done < $(BENCH_OUT)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
