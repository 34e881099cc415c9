# Single-port derivative's testbench with Verilator, on the sources of any design file
#   make -f verif/single_port/sp_bench.mk sp-bench SP_DESIGN=designs/edge_smoother_single_port.json

PYTHON      ?= python3
SP_DESIGN   ?= design.json
SP_OUT      ?= build/sp-bench
SP_THREADS  ?= 2

SP_READ     := import json; design = json.load(open("$(SP_DESIGN)"))
SP_RTL      := $(shell $(PYTHON) -c '$(SP_READ); print(" ".join(design["files"]))')
SP_MACROS   := $(shell $(PYTHON) -c '$(SP_READ); print(" ".join(design["macros"]))')
SP_PERIOD   := $(shell $(PYTHON) -c '$(SP_READ); print(design["clocks"][0]["period_ns"])')

SP_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SP_CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SP_KIT      := $(foreach macro,$(SP_MACROS),$(SP_SRAM)/$(macro).v) \
               $(SP_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SP_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SP_CELLS)/sg13g2_stdcell.v \
               $(SP_CELLS)/sg13g2_udp.v

SP_BENCH    := verif/single_port/edge_smoother_sp_tb.sv
SP_INCLUDES := $(wildcard tb/bench_*.svh) $(wildcard verif/single_port/*.svh)
SP_BINARY   := $(SP_OUT)/obj/Vedge_smoother_sp_tb

SP_RUNS     := +test=full_rate \
               +test=gap_patterns \
               +test=random_gaps+seed=1 \
               +test=random_gaps+seed=2 \
               +test=strip_start \
               +test=line_error \
               +test=disable \
               +test=core_reset \
               +test=bist \
               +test=random_events+seed=1 \
               +test=random_events+seed=2

.PHONY: sp-bench sp-bench-build

sp-bench-build: $(SP_BINARY)

$(SP_BINARY): $(SP_RTL) $(SP_BENCH) $(SP_INCLUDES) $(SP_DESIGN)
	mkdir -p $(SP_OUT)
	verilator --binary --timing -j $(SP_THREADS) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL --x-assign unique --x-initial unique \
	  --top-module edge_smoother_sp_tb -Itb -Iverif/single_port --Mdir $(SP_OUT)/obj \
	  $(SP_KIT) $(SP_RTL) $(SP_BENCH) > $(SP_OUT)/build.log 2>&1 \
	  || (tail -40 $(SP_OUT)/build.log; exit 1)

# Each run passes when its last line before the simulator's report is BENCH PASS
sp-bench: $(SP_BINARY)
	@failed=0; \
	for run in $(SP_RUNS); do \
	  plusargs=$$(echo "$$run" | sed 's/+/ +/g'); \
	  log=$(SP_OUT)/$$(echo "$$run" | sed 's/^+//; s/+/-/g; s/=/_/g').log; \
	  start=$$(date +%s.%N); \
	  $(SP_BINARY) $$plusargs +period_ns=$(SP_PERIOD) > $$log 2>&1 < /dev/null; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-28s %-4s %6.2f s  %s\n' "$$plusargs" $$verdict $$seconds "$$(grep -v '^- ' $$log | tail -n 1)"; \
	done; \
	[ $$failed = 0 ]
