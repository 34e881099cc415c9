# Locked testbench on the RTL at the smaller GRAD_PLANES values, included after tb/bench.mk

GRAD_PLANES_VALUES   ?= 3 2
GRAD_PLANES_RUN_JOBS ?= 2

# Value that the bench is told, which picks its expected file and the PARAMS reading
GRAD_PLANES_EXPECTED ?= $*

GRAD_PLANES_TARGETS := $(addprefix grad-planes-,$(GRAD_PLANES_VALUES))
GRAD_PLANES_FOLDERS := $(addprefix build/grad-planes-,$(GRAD_PLANES_VALUES))

.PHONY: grad-planes $(GRAD_PLANES_TARGETS)

# Case generation and build of each value side by side, one process each
grad-planes:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j 4 --output-sync=target --no-print-directory $(GRAD_PLANES_TARGETS)

# Top level with its default changed
# The bench sets no parameter on dut, and Verilator's -G reaches only the bench's own.
$(addsuffix /edge_smoother.sv,$(GRAD_PLANES_FOLDERS)): build/grad-planes-%/edge_smoother.sv: rtl/edge_smoother.sv
	mkdir -p $(@D)
	sed 's/^\(  parameter int GRAD_PLANES = \)4$$/\1$*/' $< > $@.new
	grep -q '^  parameter int GRAD_PLANES = $*$$' $@.new
	mv $@.new $@

# Expected outputs from the reference model
$(addsuffix /cases.log,$(GRAD_PLANES_FOLDERS)): build/grad-planes-%/cases.log: $(wildcard model/*.py)
	mkdir -p $(@D)
	$(PYTHON) -m model.make_cases --directory $(@D)/cases > $@.new 2>&1 || (tail -20 $@.new; exit 1)
	mv $@.new $@

# Bench build
# The C++ is compiled unoptimized. Verilator emits the bench's main process as one coroutine of
# 11 MB, which g++ takes four minutes to optimize, and unoptimized runs take only 40 s in all.
$(addsuffix /obj/V$(BENCH_TOP),$(GRAD_PLANES_FOLDERS)): build/grad-planes-%/obj/V$(BENCH_TOP): \
    build/grad-planes-%/edge_smoother.sv $(filter-out rtl/edge_smoother.sv,$(BENCH_RTL)) $(BENCH_FILES) $(wildcard tb/*.svh) design.json
	verilator --binary --timing -j 1 --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL --x-assign unique --x-initial unique \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --top-module $(BENCH_TOP) -Itb --Mdir $(@D) \
	  $(BENCH_KIT) $(patsubst rtl/edge_smoother.sv,$<,$(BENCH_RTL)) $(BENCH_FILES) > build/grad-planes-$*/build.log 2>&1 \
	  || (tail -40 build/grad-planes-$*/build.log; exit 1)

# Bench runs
$(GRAD_PLANES_TARGETS): grad-planes-%: build/grad-planes-%/obj/V$(BENCH_TOP) build/grad-planes-%/cases.log
	$(PYTHON) verif/grad_planes/run_bench.py --binary $< --out build/grad-planes-$* --jobs $(GRAD_PLANES_RUN_JOBS) \
	    +grad_planes=$(GRAD_PLANES_EXPECTED) +cases=build/grad-planes-$*/cases
