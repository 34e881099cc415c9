# 120 MHz ECO rounds and their sign-off

ECO_OUT     ?= build/eco
VIEWS_OUT   ?= build/views
ECO_LAST    := round1
ECO_BASE    := $(ECO_OUT)/base/6_final

# Pinned, so that a round repeats exactly
ECO_THREADS := 4

# Sign-off's extraction of the base, which the base's sign-off run writes before the ECO
SIGNOFF_PARASITICS ?= build/signoff-full/parasitics
SIGNOFF_SPEF       := $(addprefix $(SIGNOFF_PARASITICS)/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef)

.PHONY: eco eco-count eco-signoff eco-design

# Snapshot of the routed base. The flow's own targets build it, and nothing here starts them,
# so a change of the flow scripts never reroutes the base from an ECO target. The copy is
# renewed when the base's content changes, and comes from the base's folder at any LEVEL.
$(ECO_BASE).odb: FORCE
	@mkdir -p $(dir $@)
	@for suffix in odb def gds; do \
	    test -f $(BASE_OUT)/6_final.$$suffix || { echo "FAIL missing $(BASE_OUT)/6_final.$$suffix, built by make gds"; exit 1; }; \
	done
	@cmp -s $(BASE_OUT)/6_final.odb $@ || cp $(BASE_OUT)/6_final.odb $(BASE_OUT)/6_final.def $(BASE_OUT)/6_final.gds $(dir $@)

$(ECO_BASE).gds: $(ECO_BASE).odb
	@test -f $@

$(SIGNOFF_SPEF):
	@echo "FAIL missing $@, written by the base's sign-off run (signoff run signoff/edge_smoother.toml --out build/signoff-full)"; exit 1

# Round 1 starts from the base's routed database and sign-off's parasitics of it
$(ECO_OUT)/round1.odb: $(ECO_BASE).odb $(SIGNOFF_SPEF) eco/round1.tcl flow/macro_diodes.tcl views/parasitics.tcl
	@mkdir -p $(ECO_OUT)/logs
	ECO_START=$(ECO_BASE).odb ECO_PARASITICS=$(SIGNOFF_PARASITICS) ECO_ROUND=round1 ECO_PERIOD=$(ECO_PERIOD) \
	    FLOW_OUT=$(ECO_OUT) FLOW_THREADS=$(ECO_THREADS) \
	    $(OPENROAD) eco/round1.tcl > $(ECO_OUT)/logs/round1.log 2>&1 || (tail -20 $(ECO_OUT)/logs/round1.log; exit 1)
	@grep '^round1' $(ECO_OUT)/logs/round1.log

# Layout stream of a round, by the flow's own stream script
$(ECO_OUT)/round%.gds: $(ECO_OUT)/round%.odb flow/gds.py
	klayout -b -r flow/gds.py -rd def_file=$(ECO_OUT)/round$*.def -rd gds_file=$@ > $(ECO_OUT)/logs/round$*_gds.log 2>&1 || \
	    (tail -20 $(ECO_OUT)/logs/round$*_gds.log; exit 1)
	@tail -1 $(ECO_OUT)/logs/round$*_gds.log

# Cells changed across all rounds, held to 4% of the base's standard cells
eco-count: $(ECO_OUT)/$(ECO_LAST).odb
	openroad -python -exit eco/count_changes.py --base $(ECO_BASE).odb --eco $< --list $(ECO_OUT)/reports/changed_cells.txt \
	    --base-def $(ECO_BASE).def --eco-def $(ECO_OUT)/$(ECO_LAST).def

eco: $(ECO_OUT)/$(ECO_LAST).odb $(ECO_OUT)/$(ECO_LAST).gds eco-count

# Design file of the ECO revision: design.json with the core clock at the ECO period
eco-design: designs/edge_smoother_eco.json

designs/edge_smoother_eco.json: design.json eco/eco_design.py
	$(PYTHON) eco/eco_design.py --period $(ECO_PERIOD) design.json $@

eco-signoff: eco eco-design views-eco
	signoff run signoff/edge_smoother_eco.toml -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out build/signoff-eco

# 130 MHz revision: round 2 on the routed round 1, at its own period and crossing bounds
ECO130_PERIOD := 7.692
ECO130_LAST   := round2
ECO130_SDC    := constraints/bounds_130.sdc

# Sign-off's extraction of round 1, which the 120 MHz sign-off run writes
ECO_SIGNOFF_PARASITICS ?= build/signoff-eco/parasitics
ECO_SIGNOFF_SPEF       := $(addprefix $(ECO_SIGNOFF_PARASITICS)/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef)

.PHONY: eco130 eco130-count eco130-signoff eco130-design

$(ECO_SIGNOFF_SPEF):
	@echo "FAIL missing $@, written by the 120 MHz sign-off run (make eco-signoff)"; exit 1

$(ECO_OUT)/round2.odb: $(ECO_OUT)/round1.odb $(ECO_SIGNOFF_SPEF) eco/round2.tcl flow/macro_diodes.tcl eco/spef_without.py views/parasitics.tcl $(ECO130_SDC) constraints/crossings_130.sdc
	@mkdir -p $(ECO_OUT)/logs
	ECO_START=$(ECO_OUT)/round1.odb ECO_PARASITICS=$(ECO_SIGNOFF_PARASITICS) ECO_ROUND=round2 ECO_PERIOD=$(ECO130_PERIOD) \
	    ECO_SDC_EXTRA="$(ECO130_SDC)" FLOW_OUT=$(ECO_OUT) FLOW_THREADS=$(ECO_THREADS) \
	    $(OPENROAD) eco/round2.tcl > $(ECO_OUT)/logs/round2.log 2>&1 || (tail -20 $(ECO_OUT)/logs/round2.log; exit 1)
	@grep '^round2' $(ECO_OUT)/logs/round2.log | grep -v 'hold gate'

# Cells changed across rounds 1 and 2 against the base
eco130-count: $(ECO_OUT)/$(ECO130_LAST).odb
	openroad -python -exit eco/count_changes.py --base $(ECO_BASE).odb --eco $< --list $(ECO_OUT)/reports/changed_cells_130.txt \
	    --base-def $(ECO_BASE).def --eco-def $(ECO_OUT)/$(ECO130_LAST).def

eco130: $(ECO_OUT)/$(ECO130_LAST).odb $(ECO_OUT)/$(ECO130_LAST).gds eco130-count

eco130-design: designs/edge_smoother_130.json

designs/edge_smoother_130.json: design.json eco/eco_design.py
	$(PYTHON) eco/eco_design.py --period $(ECO130_PERIOD) design.json $@

eco130-signoff: eco130 eco130-design views-eco130
	signoff run signoff/edge_smoother_130.toml -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out build/signoff-eco130
