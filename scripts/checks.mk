# Project's own sign-off checks, included by the main Makefile

FLOW_OUT   ?= build/flow
CHECKS_OUT ?= build/checks
PYTHON     ?= python3
PYTHON_EXE ?= python3

# Stages judged by default. A missing database fails its check.
FINAL_STAGE   ?= 6_final
SCAN_STAGES   ?= 4_place $(FINAL_STAGE)
XPROP_DESIGNS ?= rtl synth $(FINAL_STAGE)
SKEW_STAGE    ?= $(FINAL_STAGE)
SKEW_CORNERS  ?= slow typ fast
TM2_GDS       ?= $(FLOW_OUT)/$(FINAL_STAGE).gds
ANTENNA_GDS   ?= $(TM2_GDS)
ANTENNA_THREADS ?= 4
SCAN_CHAINS   ?= $(FLOW_OUT)/reports/scan_chains.txt
SCAN_CHAINS_CTS ?= $(SCAN_CHAINS)
IR_FOLDER     ?= build/signoff-full/ir

# No check depends on a flow target, so that a check never starts the flow. Each reads the
# flow's files as they stand and fails on a missing one.
.PHONY: own-checks check-scan check-xprop check-port-skew check-tm2 current-density check-antenna antenna-selftest

own-checks: check-scan check-xprop check-port-skew check-tm2 current-density check-antenna

# Gate netlist of a flow database, written into a check's own folder
define write_netlist
	@mkdir -p $(2)
	@test -f $(FLOW_OUT)/$(1).odb || { echo "FAIL missing $(FLOW_OUT)/$(1).odb"; exit 1; }
	printf 'read_db %s\nwrite_verilog %s\n' $(FLOW_OUT)/$(1).odb $(2)/netlist.v > $(2)/netlist.tcl
	openroad -no_init -exit $(2)/netlist.tcl > $(2)/netlist.log 2>&1 || (tail -5 $(2)/netlist.log; exit 1)
endef

# Scan shift through every chain
check-scan: $(addprefix check-scan-,$(SCAN_STAGES))

check-scan-%:
	$(call write_netlist,$*,$(CHECKS_OUT)/scan_$*)
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(CHECKS_OUT)/scan_$*/netlist.v \
	    --chains $(if $(filter 4_place,$*),$(SCAN_CHAINS),$(SCAN_CHAINS_CTS)) --out $(CHECKS_OUT)/scan_$*

# Outputs known after reset, on RTL, the synthesized netlist and the final netlist
check-xprop: $(addprefix check-xprop-,$(XPROP_DESIGNS))

check-xprop-rtl:
	$(PYTHON) scripts/four_state_sim.py --rtl $(DESIGN_FILE) --out $(CHECKS_OUT)/xprop_rtl

check-xprop-synth:
	$(PYTHON) scripts/four_state_sim.py --netlist $(FLOW_OUT)/synth.v --out $(CHECKS_OUT)/xprop_synth

check-xprop-%:
	$(call write_netlist,$*,$(CHECKS_OUT)/xprop_$*)
	$(PYTHON) scripts/four_state_sim.py --netlist $(CHECKS_OUT)/xprop_$*/netlist.v --out $(CHECKS_OUT)/xprop_$*

# Port registers against the mean clock arrival, one corner a session
check-port-skew: $(addprefix check-port-skew-,$(SKEW_CORNERS))

check-port-skew-%:
	@mkdir -p $(CHECKS_OUT)
	CORNER=$* DATABASE=$(FLOW_OUT)/$(SKEW_STAGE).odb CHECKS_OUT=$(CHECKS_OUT) SPEF=$(wildcard $(FLOW_OUT)/$(SKEW_STAGE).spef) \
	    openroad -no_init -exit scripts/port_skew.tcl > $(CHECKS_OUT)/port_skew_$(SKEW_STAGE)_$*.log 2>&1 || \
	    (grep -v '^\[INFO' $(CHECKS_OUT)/port_skew_$(SKEW_STAGE)_$*.log | tail -20; exit 1)
	@sed -n '/^port_skew corner/,$$p' $(CHECKS_OUT)/port_skew_$(SKEW_STAGE)_$*.log

# TopMetal2 wide-line spacing
check-tm2:
	$(PYTHON_EXE) scripts/check_tm2.py --gds $(TM2_GDS) --markers $(CHECKS_OUT)/tm2_markers.txt

# Antenna ratios in the layout stream, SRAM wiring and gates included, by a strict copy of the
# kit's antenna deck that counts a driver or diode only from the metal that joins it
check-antenna:
	$(PYTHON) scripts/check_antenna.py --gds $(ANTENNA_GDS) --out $(CHECKS_OUT)/antenna --threads $(ANTENNA_THREADS)

# The antenna check on three small layouts: a bare gate, a diode that only Metal3 joins, and a
# diode joined on Metal1; the first two must fail on Metal2, the last must pass
antenna-selftest:
	$(PYTHON_EXE) scripts/antenna_selftest.py --out build/antenna-selftest

# Supply current density on sign-off's IR run, a measurement against the kit's limits
current-density:
	@mkdir -p $(CHECKS_OUT)
	openroad -python -exit scripts/current_density.py --ir $(IR_FOLDER) > $(CHECKS_OUT)/current_density.txt 2>&1 || \
	    (tail -5 $(CHECKS_OUT)/current_density.txt; exit 1)
	@grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $(CHECKS_OUT)/current_density.txt
