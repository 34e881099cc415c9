# Edge smoother: synthesis and physical design flow

TOP              := edge_smoother
GRAD_PLANES      ?= 4
CLK_PERIOD       ?= 8.695
ECO_PERIOD       ?= 8.333
CORE_UTILIZATION ?= 0.53
FLOW_THREADS     ?= 8
PYTHON           ?= python3

# Level built: the base, or the single-port derivative with LEVEL=single_port (make sp-TARGET).
# The ECO rounds always start from the base's folder.
LEVEL    ?= base
BASE_OUT := build/flow
ifeq ($(LEVEL),single_port)
DESIGN_FILE      := designs/edge_smoother_single_port.json
FLOW_OUT         := build/flow-sp
FLOORPLAN_SCRIPT := flow/floorplan_single_port.tcl
SIGNOFF_CONFIG   := signoff/edge_smoother_single_port.toml
EARLY_OUT        := build/signoff-sp-early
PICTURES         := runs/single_port_layout
SRAM_CLOCK_PINS  := 18
CTS_SCRIPT       := flow/cts_single_port.tcl flow/cts_common.tcl flow/scan_leaf_order.tcl
FINAL_STAGE      := 6_hold
HOLD_AT_CTS      := 0
export HOLD_AT_CTS
CLOCK_LAYERS     := Metal4-Metal5
SRAM_TREE        := planned
SCAN_CHAINS_CTS  := $(FLOW_OUT)/reports/scan_chains_leaf.txt
FUNCTION_OUT     := build/signoff-sp-function
CHECKS_OUT       ?= build/checks-sp
IR_FOLDER        ?= build/signoff-sp/ir
else ifeq ($(LEVEL),base)
DESIGN_FILE      := design.json
FLOW_OUT         ?= $(BASE_OUT)
FLOORPLAN_SCRIPT := flow/floorplan.tcl
SIGNOFF_CONFIG   := signoff/edge_smoother.toml
EARLY_OUT        := build/signoff-early
PICTURES         := runs/layout
SRAM_CLOCK_PINS  := 28
CTS_SCRIPT       := flow/cts.tcl flow/cts_common.tcl
FINAL_STAGE      := 6_final
FUNCTION_OUT     := build/signoff-function
CLOCK_LAYERS     := Metal2-Metal5
SRAM_TREE        := builder
else
$(error unknown LEVEL $(LEVEL): base or single_port)
endif

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
MACROS    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["macros"]))')

PLACE_DENSITY ?= 0.60

export TOP GRAD_PLANES DESIGN_FILE SRAM_CLOCK_PINS CORE_UTILIZATION PLACE_DENSITY FLOW_THREADS FLOW_OUT MACROS CLOCK_LAYERS SRAM_TREE
export FLOW_DIR := flow
export SDC_FUNC := constraints/func.sdc
export TMPDIR   := /tmp

OPENROAD := openroad -no_init -exit
STAMPS   := $(FLOW_OUT)/stamps
LOGS     := $(FLOW_OUT)/logs

# Content stamps: a stamp is rewritten only when its file's content changes, so a stage
# reruns when an input really changed and not when it was merely touched.
stamp = $(patsubst %,$(STAMPS)/%.sha,$(1))

$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

$(STAMPS)/cts_settings.sha: FORCE
	@mkdir -p $(dir $@)
	@echo "$(HOLD_AT_CTS) $(CLOCK_LAYERS) $(SRAM_TREE)" | cmp -s - $@ || echo "$(HOLD_AT_CTS) $(CLOCK_LAYERS) $(SRAM_TREE)" > $@

$(STAMPS)/settings.sha: FORCE
	@mkdir -p $(dir $@)
	@echo "$(GRAD_PLANES) $(CLK_PERIOD) $(CORE_UTILIZATION) $(PLACE_DENSITY) $(RTL_FILES)" | cmp -s - $@ || \
	    echo "$(GRAD_PLANES) $(CLK_PERIOD) $(CORE_UTILIZATION) $(PLACE_DENSITY) $(RTL_FILES)" > $@

.PHONY: model-test test signoff-function FORCE synth floorplan pdn place cts clock-report global-route route final gds image-final placement-picture clock-picture power-breakdown power-estimate hold-cells macro-paths signoff signoff-base signoff-single-port report flow-checks early check-floorplan ci-flow ci clean-flow

# Synthesis
synth: $(FLOW_OUT)/synth.v

$(FLOW_OUT)/synth.v: $(call stamp,$(RTL_FILES) flow/synth.tcl flow/abc.script) $(STAMPS)/settings.sha
	@mkdir -p $(LOGS)
	OUT_DIR=$(FLOW_OUT) RTL_FILES="$(RTL_FILES)" \
	    CLK_PERIOD_PS=$$(echo "$(CLK_PERIOD) * 1000" | bc) \
	    yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	$(PYTHON) scripts/cell_report.py $(FLOW_OUT)/synth_hier.json $(FLOW_OUT)/synth_flat.json > $(FLOW_OUT)/synth_units.txt
	@cat $(FLOW_OUT)/synth_units.txt

# Floorplan, power grid and placement, each from the database of the stage before
floorplan: $(FLOW_OUT)/2_floorplan.odb
pdn: $(FLOW_OUT)/3_pdn.odb
place: $(FLOW_OUT)/4_place.odb

FLOW_COMMON := $(call stamp,flow/setup.tcl constraints/func.sdc constraints/clocks.sdc constraints/boundary.sdc constraints/crossings.sdc)

$(FLOW_OUT)/2_floorplan.odb: $(call stamp,$(FLOW_OUT)/synth.v $(FLOORPLAN_SCRIPT) flow/floorplan_outline.tcl flow/floorplan_pins.tcl) $(FLOW_COMMON) $(STAMPS)/settings.sha
	@mkdir -p $(LOGS)
	$(OPENROAD) $(FLOORPLAN_SCRIPT) > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; exit 1)

$(FLOW_OUT)/3_pdn.odb: $(call stamp,$(FLOW_OUT)/2_floorplan.odb flow/pdn.tcl) $(FLOW_COMMON)
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || (tail -20 $(LOGS)/3_pdn.log; exit 1)

$(FLOW_OUT)/4_place.odb: $(call stamp,$(FLOW_OUT)/3_pdn.odb flow/place.tcl) $(FLOW_COMMON)
	$(OPENROAD) flow/place.tcl > $(LOGS)/4_place.log 2>&1 || (tail -20 $(LOGS)/4_place.log; exit 1)

# Clock tree, after the placement gate
cts: $(FLOW_OUT)/5_cts.odb

$(FLOW_OUT)/5_1_cts_registers.odb: $(call stamp,$(FLOW_OUT)/4_place.odb $(CTS_SCRIPT)) $(FLOW_COMMON)
	$(OPENROAD) $(firstword $(CTS_SCRIPT)) > $(LOGS)/5_1_cts.log 2>&1 || (tail -20 $(LOGS)/5_1_cts.log; exit 1)

$(FLOW_OUT)/5_cts.odb: $(call stamp,$(FLOW_OUT)/5_1_cts_registers.odb flow/cts_sram.tcl) $(FLOW_COMMON) $(STAMPS)/cts_settings.sha
	$(OPENROAD) flow/cts_sram.tcl > $(LOGS)/5_2_cts.log 2>&1 || (tail -20 $(LOGS)/5_2_cts.log; exit 1)

# Clock arrivals at every corner: register spread, SRAM branch, port registers within 300 ps of the mean
CLOCK_STAGE ?= $(FINAL_STAGE)

clock-report: $(FLOW_OUT)/$(CLOCK_STAGE).odb
	@for corner in slow typ fast; do \
	    CORNERS=$$corner REPORT_STAGE=$(CLOCK_STAGE) $(OPENROAD) flow/clock_report.tcl > $(LOGS)/$(CLOCK_STAGE)_clocks_$$corner.log 2>&1 || \
	        { tail -20 $(LOGS)/$(CLOCK_STAGE)_clocks_$$corner.log; exit 1; }; \
	    cat $(FLOW_OUT)/reports/$(CLOCK_STAGE)_clocks_$$corner.txt; \
	done

# Global route with repair and antenna diodes, fill and detailed route, final database, GDS
global-route: $(FLOW_OUT)/5_3_global_route.odb
route: $(FLOW_OUT)/5_4_route.odb
final: $(FLOW_OUT)/$(FINAL_STAGE).odb
gds: $(FLOW_OUT)/$(FINAL_STAGE).gds

$(FLOW_OUT)/5_3_global_route.odb: $(call stamp,$(FLOW_OUT)/5_cts.odb flow/global_route.tcl flow/macro_diodes.tcl) $(FLOW_COMMON)
	$(OPENROAD) flow/global_route.tcl > $(LOGS)/5_3_global_route.log 2>&1 || (tail -20 $(LOGS)/5_3_global_route.log; exit 1)
	@grep -A9 "GRT-0096" $(LOGS)/5_3_global_route.log | tail -8

$(FLOW_OUT)/5_4_route.odb: $(call stamp,$(FLOW_OUT)/5_3_global_route.odb flow/route.tcl) $(FLOW_COMMON)
	$(OPENROAD) flow/route.tcl > $(LOGS)/5_4_route.log 2>&1 || (tail -20 $(LOGS)/5_4_route.log; exit 1)
	@tail -1 $(LOGS)/5_4_route.log

$(FLOW_OUT)/6_final.odb: $(call stamp,$(FLOW_OUT)/5_4_route.odb flow/final.tcl) $(FLOW_COMMON)
	$(OPENROAD) flow/final.tcl > $(LOGS)/6_final.log 2>&1 || (tail -20 $(LOGS)/6_final.log; exit 1)

$(FLOW_OUT)/$(FINAL_STAGE).gds: $(call stamp,$(FLOW_OUT)/$(FINAL_STAGE).odb flow/gds.py)
	klayout -b -r flow/gds.py -rd def_file=$(FLOW_OUT)/$(FINAL_STAGE).def -rd gds_file=$@ > $(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; exit 1)
	@tail -1 $(LOGS)/6_gds.log

# Hold round of the derivative on its routed database, with sign-off's extraction of it, as the
# ECO rounds do. Global route repairs hold with the base's 0.1 ns margin, and this round mends
# what the extraction leaves under 30 ps.
HOLD_EXTRACT := build/signoff-sp-extract
HOLD_SPEF    := $(addprefix $(HOLD_EXTRACT)/parasitics/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef)

$(HOLD_SPEF) &: $(call stamp,$(FLOW_OUT)/6_final.odb)
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D stage=6_final -j $(FLOW_THREADS) --out $(HOLD_EXTRACT)
	@test -f $@

$(FLOW_OUT)/6_hold.odb: $(call stamp,$(FLOW_OUT)/6_final.odb eco/round1.tcl flow/macro_diodes.tcl views/parasitics.tcl $(HOLD_SPEF)) $(FLOW_COMMON)
	ECO_START=$(FLOW_OUT)/6_final.odb ECO_PARASITICS=$(HOLD_EXTRACT)/parasitics ECO_ROUND=6_hold ECO_PERIOD=$(CLK_PERIOD) \
	    ECO_MACROS="$(MACROS)" FLOW_THREADS=$(ECO_THREADS) \
	    $(OPENROAD) eco/round1.tcl > $(LOGS)/6_hold.log 2>&1 || (tail -20 $(LOGS)/6_hold.log; exit 1)
	@grep '^6_hold' $(LOGS)/6_hold.log

# Timing at the slow corner, at the base period and at the ECO period
REPORT_STAGE ?= 4_place

report: $(FLOW_OUT)/$(REPORT_STAGE).odb
	REPORT_STAGE=$(REPORT_STAGE) CLK_PERIOD=$(CLK_PERIOD) ECO_PERIOD=$(ECO_PERIOD) \
	    $(OPENROAD) flow/report.tcl > $(LOGS)/$(REPORT_STAGE)_report.log 2>&1 || (tail -20 $(LOGS)/$(REPORT_STAGE)_report.log; exit 1)
	@cat $(FLOW_OUT)/reports/$(REPORT_STAGE)_summary.txt

# Gate on the placed design
flow-checks: $(FLOW_OUT)/4_place.odb
	REPORT_STAGE=4_place $(OPENROAD) flow/checks.tcl > $(LOGS)/4_checks.log 2>&1 || (tail -22 $(LOGS)/4_checks.log; exit 1)
	@tail -1 $(LOGS)/4_checks.log

# Floorplan and scan targets held by the project's own script
check-floorplan: $(FLOW_OUT)/2_floorplan.odb $(FLOW_OUT)/4_place.odb
	openroad -python -exit scripts/check_floorplan.py \
	    --floorplan $(FLOW_OUT)/2_floorplan.odb --placed $(FLOW_OUT)/4_place.odb --utilization $(CORE_UTILIZATION) --level $(LEVEL)

# Sign-off's early checks on the placed database
early: $(FLOW_OUT)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --early $(FLOW_OUT)/4_place.odb --out $(EARLY_OUT)

# Layout picture for the README
image: $(FLOW_OUT)/4_place.odb
	echo "read_db $(FLOW_OUT)/4_place.odb; write_def $(FLOW_OUT)/4_place.def" > $(FLOW_OUT)/write_def.tcl
	$(OPENROAD) $(FLOW_OUT)/write_def.tcl > $(LOGS)/4_def.log 2>&1
	klayout -b -r scripts/layout_image.py -rd def_file=$(FLOW_OUT)/4_place.def -rd image=$(PICTURES)_place.png -rd width=900

# Routed layout picture
image-final: $(FLOW_OUT)/$(FINAL_STAGE).odb
	klayout -b -r scripts/layout_image.py -rd def_file=$(FLOW_OUT)/$(FINAL_STAGE).def -rd image=$(PICTURES)_final.png -rd width=800

# Placement of the routed base, standard cells coloured by unit
placement-picture: $(FLOW_OUT)/$(FINAL_STAGE).odb
	openroad -python -exit scripts/placement_picture.py --database $(FLOW_OUT)/$(FINAL_STAGE).odb --out $(PICTURES)_units.png

# Clock tree drawn from the port, by level
clock-picture: $(FLOW_OUT)/$(FINAL_STAGE).odb
	openroad -python -exit scripts/clock_tree_picture.py --database $(FLOW_OUT)/$(FINAL_STAGE).odb --out $(PICTURES)_clock_tree.png

# Power by part of the clock tree, repair cells and the rest: from a sign-off run's tables, or
# estimated on a flow stage with that run's workload activity (POWER_STAGE=5_cts)
POWER_SIGNOFF ?= build/signoff-sp
POWER_LIBS     = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(wildcard $(POWER_SIGNOFF)/power/macro*.lib)

power-breakdown:
	POWER_LIBS="$(POWER_LIBS)" POWER_DB=$(POWER_SIGNOFF)/layout/final.odb \
	    POWER_SPEF=$(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef POWER_INSTANCES=$(POWER_SIGNOFF)/power/instances.tsv \
	    POWER_OUT=$(POWER_SIGNOFF)/power_breakdown.txt $(OPENROAD) scripts/power_breakdown.tcl > $(POWER_SIGNOFF)/power_breakdown.log 2>&1 || \
	    { tail -5 $(POWER_SIGNOFF)/power_breakdown.log; exit 1; }
	@cat $(POWER_SIGNOFF)/power_breakdown.txt

power-estimate:
	POWER_LIBS="$(POWER_LIBS)" POWER_DB=$(FLOW_OUT)/$(POWER_STAGE).odb POWER_SPEF=estimate \
	    POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl POWER_OUT=$(FLOW_OUT)/reports/$(POWER_STAGE)_power.txt \
	    $(OPENROAD) scripts/power_breakdown.tcl > $(LOGS)/$(POWER_STAGE)_power.log 2>&1 || { tail -5 $(LOGS)/$(POWER_STAGE)_power.log; exit 1; }
	@head -20 $(FLOW_OUT)/reports/$(POWER_STAGE)_power.txt

# Hold delay cells of the final database by the paths they pad
hold-cells: $(FLOW_OUT)/$(FINAL_STAGE).odb
	openroad -python -exit scripts/hold_cells.py --database $(FLOW_OUT)/$(FINAL_STAGE).odb --out $(FLOW_OUT)/reports/hold_cells.txt

# SRAM read paths at the slow corner, on sign-off's extraction (PATHS_SIGNOFF) of the final database
PATHS_SIGNOFF ?= build/signoff-sp

macro-paths:
	PATHS_DATABASE=$(FLOW_OUT)/$(FINAL_STAGE).odb PATHS_PARASITICS=$(PATHS_SIGNOFF)/parasitics \
	    PATHS_OUT=$(FLOW_OUT)/reports/macro_paths.txt $(OPENROAD) scripts/macro_paths.tcl > $(LOGS)/macro_paths.log 2>&1 || \
	    { tail -5 $(LOGS)/macro_paths.log; exit 1; }
	@cat $(FLOW_OUT)/reports/macro_paths.txt

# Targets of the single-port derivative: make sp-place, sp-gds and so on
sp-%:
	$(MAKE) LEVEL=single_port $*

# Continuous integration: the flow through global placement and its gates
ci-flow: place flow-checks check-floorplan early report
	$(MAKE) -k check-scan-4_place check-xprop-rtl check-xprop-synth

# Reference model, its cases and the testbench
include tb/bench.mk
include scripts/checks.mk
include eco/eco.mk
include views/views.mk
include verif/grad_planes/grad_planes.mk

SIGNOFF_THREADS ?= 4

# --record renews runs/signoff.csv from a full run
SIGNOFF_FLAGS ?=

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py
	$(PYTHON) -m model.make_cases --check

test: model-test bench

# Sign-off's function checks on the RTL: bench, coverage and mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_THREADS) --out $(FUNCTION_OUT)

ci: model-test schedule-check antenna-selftest signoff-function grad-planes ci-flow sp-signoff-function sp-ci-flow

# Access schedule of the derivative's single-port buffers, every input sequence up to 12 edges
schedule-check:
	$(PYTHON) verif/single_port/schedule_check.py --length 12

# Sign-off from a clean build: the flow to GDS, the sign-off command, then the project's own checks.
# The base with its ECO revisions and the derivative run side by side, each step at its own
# fixed thread count, and the port timing table waits for every revision's views.
signoff:
	$(MAKE) clean-flow
	$(MAKE) LEVEL=single_port clean-flow
	status=0; \
	$(MAKE) -k -j2 signoff-base signoff-single-port || status=1; \
	$(MAKE) -j1 port-timing || status=1; \
	exit $$status

signoff-base:
	$(MAKE) -j1 gds clock-report
	status=0; \
	signoff run signoff/edge_smoother.toml -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out build/signoff-full || status=1; \
	$(MAKE) -j1 -k own-checks || status=1; \
	$(MAKE) -j1 eco-signoff || status=1; \
	$(MAKE) -j1 eco130-signoff || status=1; \
	$(MAKE) -j1 views-base views-eco views-eco130 || status=1; \
	$(MAKE) -j1 -k eco-own-checks || status=1; \
	$(MAKE) -j1 -k eco130-own-checks || status=1; \
	exit $$status

signoff-single-port:
	$(MAKE) -j1 LEVEL=single_port gds clock-report hold-cells
	status=0; \
	$(MAKE) -j1 sp-signoff-run || status=1; \
	$(MAKE) -j1 -k LEVEL=single_port own-checks || status=1; \
	exit $$status

# Sign-off of the single-port derivative, after its views, which its configuration compares
sp-signoff-run: views-single_port
	signoff run signoff/edge_smoother_single_port.toml -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out build/signoff-sp

# Own checks on an ECO round, with the base's scan chain report
eco_checks = $(MAKE) -k check-scan check-xprop check-port-skew check-tm2 current-density check-antenna \
	    FLOW_OUT=$(ECO_OUT) CHECKS_OUT=build/$(1) IR_FOLDER=build/$(2)/ir SCAN_CHAINS=$(FLOW_OUT)/reports/scan_chains.txt \
	    SCAN_STAGES=$(3) XPROP_DESIGNS=$(3) SKEW_STAGE=$(3) TM2_GDS=$(ECO_OUT)/$(3).gds

eco-own-checks:
	$(call eco_checks,checks-eco,signoff-eco,$(ECO_LAST))

eco130-own-checks:
	$(call eco_checks,checks-eco130,signoff-eco130,$(ECO130_LAST))

clean-flow:
	rm -rf $(FLOW_OUT)/stamps $(FLOW_OUT)/*.odb $(FLOW_OUT)/synth* $(FLOW_OUT)/*.guide \
	    $(FLOW_OUT)/6_final.def $(FLOW_OUT)/6_final.v $(FLOW_OUT)/6_final.sdc $(FLOW_OUT)/6_final.spef $(FLOW_OUT)/6_final.gds \
	    $(FLOW_OUT)/6_hold.def $(FLOW_OUT)/6_hold*.spef $(FLOW_OUT)/6_hold.gds
