# Hand-off views of the three revisions and the single-port derivative, included by the main Makefile after eco/eco.mk

VIEWS_OUT    ?= build/views
VIEW_THREADS ?= 4
PORT_TIMING  ?= doc/port_timing.rst

# Clock-to-output in the port table is read at the functional constraints' output load
PORT_LOAD    := 0.020

VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift capture
VIEW_FILES   := .gds .odb .lef .pins .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),_$(mode).sdc)

.PHONY: views views-base views-eco port-timing

# Views of one revision: name, database stem, core clock period, and the revision's own
# constraint files as MODE:FILE. Every corner's model and every mode's constraints are written
# in a session of their own.
define revision_views
$(VIEWS_OUT)/$(1)/edge_smoother.gds: $(2).gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(VIEWS_OUT)/$(1)/edge_smoother.odb: $(2).odb
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/$(1)/edge_smoother_$(corner).spef) &: $(2).odb \
        views/extract.tcl views/parasitics.tcl
	@mkdir -p $(VIEWS_OUT)/$(1)
	VIEW_DATABASE=$(2).odb VIEW_OUT=$(VIEWS_OUT)/$(1) FLOW_THREADS=$(VIEW_THREADS) \
	    $(OPENROAD) views/extract.tcl > $(VIEWS_OUT)/$(1)/extract.log 2>&1 || (tail -20 $(VIEWS_OUT)/$(1)/extract.log; exit 1)

$(VIEWS_OUT)/$(1)/edge_smoother_%.lib: $(VIEWS_OUT)/$(1)/edge_smoother_%.spef views/timing_model.tcl views/model.sdc
	VIEW_DATABASE=$(2).odb VIEW_OUT=$(VIEWS_OUT)/$(1) VIEW_PERIOD=$(3) CORNERS=$$* FLOW_THREADS=$(VIEW_THREADS) \
	    $(OPENROAD) views/timing_model.tcl > $(VIEWS_OUT)/$(1)/timing_model_$$*.log 2>&1 || \
	    (tail -20 $(VIEWS_OUT)/$(1)/timing_model_$$*.log; exit 1)

$(VIEWS_OUT)/$(1)/edge_smoother_%.sdc: $(VIEWS_OUT)/$(1)/edge_smoother_slow.spef views/constraints.tcl constraints/%.sdc \
        constraints/clocks.sdc constraints/boundary.sdc constraints/crossings.sdc constraints/test_mode.sdc \
        $(foreach extra,$(4),$(lastword $(subst :, ,$(extra))))
	VIEW_DATABASE=$(2).odb VIEW_OUT=$(VIEWS_OUT)/$(1) VIEW_PERIOD=$(3) VIEW_MODE=$$* VIEW_EXTRA="$(4)" FLOW_THREADS=$(VIEW_THREADS) \
	    $(OPENROAD) views/constraints.tcl > $(VIEWS_OUT)/$(1)/constraints_$$*.log 2>&1 || \
	    (tail -20 $(VIEWS_OUT)/$(1)/constraints_$$*.log; exit 1)

$(addprefix $(VIEWS_OUT)/$(1)/edge_smoother,.lef .pins .v) &: $(2).odb views/abstract.tcl views/abstract_lef.py \
        views/check_abstract.py views/pin_order.tcl
	@mkdir -p $(VIEWS_OUT)/$(1)
	VIEW_DATABASE=$(2).odb VIEW_OUT=$(VIEWS_OUT)/$(1) FLOW_THREADS=$(VIEW_THREADS) \
	    $(OPENROAD) views/abstract.tcl > $(VIEWS_OUT)/$(1)/abstract.log 2>&1 || (tail -20 $(VIEWS_OUT)/$(1)/abstract.log; exit 1)
	openroad -python -exit views/abstract_lef.py --database $(2).odb \
	    --abstract $(VIEWS_OUT)/$(1)/edge_smoother_tool.lef --out $(VIEWS_OUT)/$(1)/edge_smoother.lef.new \
	    > $(VIEWS_OUT)/$(1)/abstract_lef.log 2>&1 || (tail -5 $(VIEWS_OUT)/$(1)/abstract_lef.log; exit 1)
	@grep '^abstract ' $(VIEWS_OUT)/$(1)/abstract_lef.log
	openroad -python -exit views/check_abstract.py --database $(2).odb \
	    --lef $(VIEWS_OUT)/$(1)/edge_smoother.lef.new --show clk 'sr_data[0]' 'vm_data[0]' \
	    > $(VIEWS_OUT)/$(1)/check_abstract.log 2>&1 || (tail -5 $(VIEWS_OUT)/$(1)/check_abstract.log; exit 1)
	@grep '^abstract \|^pin ' $(VIEWS_OUT)/$(1)/check_abstract.log
	mv $(VIEWS_OUT)/$(1)/edge_smoother.lef.new $(VIEWS_OUT)/$(1)/edge_smoother.lef
	rm $(VIEWS_OUT)/$(1)/edge_smoother_tool.lef

views-$(1): $(addprefix $(VIEWS_OUT)/$(1)/edge_smoother,$(VIEW_FILES))
endef

$(eval $(call revision_views,base,$(ECO_BASE),$(CLK_PERIOD)))
$(eval $(call revision_views,eco,$(ECO_OUT)/$(ECO_LAST),$(ECO_PERIOD)))
$(eval $(call revision_views,eco130,$(ECO_OUT)/$(ECO130_LAST),$(ECO130_PERIOD),\
    func:$(ECO130_SDC) shift:constraints/crossings_130.sdc capture:constraints/crossings_130.sdc))

# The single-port derivative, from its own flow folder and with its own macros
SP_OUT    := build/flow-sp
SP_MACROS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/edge_smoother_single_port.json"))["macros"]))')

$(eval $(call revision_views,single_port,$(SP_OUT)/6_hold,$(CLK_PERIOD)))

$(VIEWS_OUT)/single_port/%: MACROS = $(SP_MACROS)

views: views-base views-eco views-eco130 views-single_port

# Port figures of the four levels and revisions for the chip top's budgets
PORT_REVISIONS := base eco eco130 single_port
PORT_MODELS := $(foreach revision,$(PORT_REVISIONS),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/$(revision)/edge_smoother_$(corner).lib))

port-timing: $(PORT_TIMING)

$(PORT_TIMING): $(PORT_MODELS) scripts/port_timing.py
	$(PYTHON) scripts/port_timing.py --load $(PORT_LOAD) --out $@ \
	    $(foreach revision,$(PORT_REVISIONS),$(foreach corner,$(VIEW_CORNERS),--model $(revision) $(corner) $(VIEWS_OUT)/$(revision)/edge_smoother_$(corner).lib))
