# 120 MHz ECO rounds, their sign-off, and the hand-off views of both revisions

ECO_OUT     ?= build/eco
VIEWS_OUT   ?= build/views
ECO_THREADS ?= 4
ECO_LAST    := round1
ECO_BASE    := $(ECO_OUT)/base/6_final

.PHONY: eco eco-count eco-signoff eco-design views views-base views-eco

# Snapshot of the routed base. The flow's own targets build it, and nothing here starts them,
# so a change of the flow scripts never reroutes the base from an ECO target. The copy is
# renewed when the base's content changes.
$(ECO_BASE).odb: FORCE
	@mkdir -p $(dir $@)
	@for suffix in odb def gds; do \
	    test -f $(FLOW_OUT)/6_final.$$suffix || { echo "FAIL missing $(FLOW_OUT)/6_final.$$suffix, built by make gds"; exit 1; }; \
	done
	@cmp -s $(FLOW_OUT)/6_final.odb $@ || cp $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.def $(FLOW_OUT)/6_final.gds $(dir $@)

$(ECO_BASE).gds: $(ECO_BASE).odb
	@test -f $@

# Round 1 starts from the base's routed database and extracted parasitics
$(ECO_OUT)/round1.odb: $(ECO_BASE).odb $(VIEWS_OUT)/base/edge_smoother_slow.spef eco/round1.tcl views/parasitics.tcl
	@mkdir -p $(ECO_OUT)/logs
	ECO_START=$(ECO_BASE).odb ECO_PARASITICS=$(VIEWS_OUT)/base/edge_smoother ECO_ROUND=round1 ECO_PERIOD=$(ECO_PERIOD) \
	    FLOW_OUT=$(ECO_OUT) FLOW_THREADS=$(ECO_THREADS) \
	    $(OPENROAD) eco/round1.tcl > $(ECO_OUT)/logs/round1.log 2>&1 || (tail -20 $(ECO_OUT)/logs/round1.log; exit 1)
	@grep '^round1 ' $(ECO_OUT)/logs/round1.log

# Layout stream of a round, by the flow's own stream script
$(ECO_OUT)/round%.gds: $(ECO_OUT)/round%.odb flow/gds.py
	klayout -b -r flow/gds.py -rd def_file=$(ECO_OUT)/round$*.def -rd gds_file=$@ > $(ECO_OUT)/logs/round$*_gds.log 2>&1 || \
	    (tail -20 $(ECO_OUT)/logs/round$*_gds.log; exit 1)
	@tail -1 $(ECO_OUT)/logs/round$*_gds.log

# Cells changed across all rounds, held to 4% of the base's standard cells
eco-count: $(ECO_OUT)/$(ECO_LAST).odb
	openroad -python -exit eco/count_changes.py --base $(ECO_BASE).odb --eco $< --list $(ECO_OUT)/reports/changed_cells.txt

eco: $(ECO_OUT)/$(ECO_LAST).odb $(ECO_OUT)/$(ECO_LAST).gds eco-count

# Design file of the ECO revision: design.json with the core clock at the ECO period
eco-design: designs/edge_smoother_eco.json

designs/edge_smoother_eco.json: design.json eco/eco_design.py
	$(PYTHON) eco/eco_design.py --period $(ECO_PERIOD) design.json $@

eco-signoff: eco eco-design views-eco
	signoff run signoff/edge_smoother_eco.toml -j $(ECO_THREADS) --out build/signoff-eco

# Hand-off views of a routed revision: SPEF per corner, a Liberty model per corner each in its
# own session, abstract LEF, netlist, constraints, pin order and the layout stream
define revision_views
$(VIEWS_OUT)/$(1)/edge_smoother_slow.spef: $(2).odb views/extract.tcl views/parasitics.tcl
	@mkdir -p $(VIEWS_OUT)/$(1)
	VIEW_DATABASE=$(2).odb VIEW_OUT=$(VIEWS_OUT)/$(1) FLOW_THREADS=$(ECO_THREADS) \
	    $(OPENROAD) views/extract.tcl > $(VIEWS_OUT)/$(1)/extract.log 2>&1 || (tail -20 $(VIEWS_OUT)/$(1)/extract.log; exit 1)

$(VIEWS_OUT)/$(1)/edge_smoother_%.lib: $(VIEWS_OUT)/$(1)/edge_smoother_slow.spef views/timing_model.tcl views/model.sdc
	VIEW_DATABASE=$(2).odb VIEW_OUT=$(VIEWS_OUT)/$(1) VIEW_PERIOD=$(3) CORNERS=$$* FLOW_THREADS=$(ECO_THREADS) \
	    $(OPENROAD) views/timing_model.tcl > $(VIEWS_OUT)/$(1)/timing_model_$$*.log 2>&1 || \
	    (tail -20 $(VIEWS_OUT)/$(1)/timing_model_$$*.log; exit 1)

$(VIEWS_OUT)/$(1)/edge_smoother.lef: $(VIEWS_OUT)/$(1)/edge_smoother_slow.spef views/abstract.tcl views/pin_order.tcl
	VIEW_DATABASE=$(2).odb VIEW_OUT=$(VIEWS_OUT)/$(1) VIEW_PERIOD=$(3) FLOW_THREADS=$(ECO_THREADS) \
	    $(OPENROAD) views/abstract.tcl > $(VIEWS_OUT)/$(1)/abstract.log 2>&1 || (tail -20 $(VIEWS_OUT)/$(1)/abstract.log; exit 1)

$(VIEWS_OUT)/$(1)/edge_smoother.gds: $(2).gds
	cp $$< $$@

views-$(1): $(addprefix $(VIEWS_OUT)/$(1)/edge_smoother,_slow.lib _typ.lib _fast.lib .lef .gds)
endef

$(eval $(call revision_views,base,$(ECO_BASE),$(CLK_PERIOD)))
$(eval $(call revision_views,eco,$(ECO_OUT)/$(ECO_LAST),$(ECO_PERIOD)))

views: views-base views-eco
