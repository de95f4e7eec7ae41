# -----------------------------------------------------------------------------
# handoff.mk    Hand-off views of dpin from a routed database
# -----------------------------------------------------------------------------

PYTHON          ?= /usr/bin/python3
HANDOFF          = build/handoff
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_WORK    ?= build/reports/handoff
HANDOFF_THREADS ?= 4

HANDOFF_ODB      = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

# A setting of the flow, asked from its own Makefile without this make's flags
flow_setting = $$(env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES \
                 make --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
                 DESIGN_CONFIG=flow/config.mk print-$(1) | sed -n 's/^$(1): //p')

# Timing model of one corner, in an openroad session of its own
define handoff_model
	HANDOFF_CORNER=$(1) HANDOFF_LIBRARIES="$(call flow_setting,$(2)_LIB_FILES)" \
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF)/dpin_$(1).spef \
	HANDOFF_SDC=$(HANDOFF_WORK)/func_model.sdc HANDOFF_LIBERTY=$(HANDOFF)/dpin_$(1).lib \
	    $(HANDOFF_OPENROAD) scripts/handoff/timing_model.tcl > $(HANDOFF_WORK)/model_$(1).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/model_$(1).log; exit 1; }
	$(PYTHON) scripts/handoff/liberty_supplies.py $(HANDOFF)/dpin_$(1).lib
endef

.PHONY: handoff handoff-views handoff-check

handoff: final
	$(MAKE) --no-print-directory handoff-views

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The folder is built afresh from one results folder, and the openroad
# sessions run one after another.
handoff-views:
	@for file in 6_final.odb 6_final.gds scan_chains.json; do \
	    [ -s $(HANDOFF_RESULTS)/$$file ] || { echo "handoff: missing $(HANDOFF_RESULTS)/$$file"; exit 1; }; \
	done
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)

# Layout, netlist, abstract and parasitics
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/dpin.gds
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_VIEWS=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
	HANDOFF_RCX_RULES=$(call flow_setting,RCX_RULES) \
	    $(HANDOFF_OPENROAD) scripts/handoff/layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/layout.log; exit 1; }
	$(PYTHON) scripts/handoff/abstract_lef.py --keepout $$(cat $(HANDOFF_WORK)/keepout.txt) \
	    $(HANDOFF_WORK)/dpin_abstract.lef $(HANDOFF)/dpin.lef

# Scan chains
	$(PYTHON) scripts/handoff/scan_chains.py --netlist $(HANDOFF)/dpin.v \
	    --stitched $(HANDOFF_RESULTS)/scan_chains.json --out $(HANDOFF)/dpin_scan_chains.json

# Constraints as signed off
	cp constraints/func.sdc $(HANDOFF)/dpin_func.sdc
	cp constraints/shift.sdc $(HANDOFF)/dpin_shift.sdc

# Timing models. write_timing_model adds the clock port's driving cell to
# every arc, so the models are written from a copy of the func constraints
# without set_driving_cell.
	grep -v '^set_driving_cell' constraints/func.sdc > $(HANDOFF_WORK)/func_model.sdc
	@! grep -n driving_cell $(HANDOFF_WORK)/func_model.sdc || { echo "handoff: set_driving_cell left in func_model.sdc"; exit 1; }
	$(call handoff_model,slow,SLOW)
	$(call handoff_model,fast,FAST)

# Gray pointer buses on the hand-off parasitics. A bus over its bounds is
# recorded in the report and does not stop the hand-off.
	$(MAKE) --no-print-directory check-gray OWN_RESULTS=$(HANDOFF_RESULTS) \
	    OWN_SPEF=$(HANDOFF)/dpin.spef OWN_REPORTS=$(HANDOFF_WORK)/gray \
	    || echo "handoff: the Gray bus report records a miss"
	cp $(HANDOFF_WORK)/gray/gray_buses.txt $(HANDOFF)/dpin_gray_buses.txt

# README and read-back
	$(PYTHON) scripts/handoff/readme.py --handoff $(HANDOFF) --results $(HANDOFF_RESULTS)
	$(PYTHON) scripts/check_handoff.py --handoff $(HANDOFF) --work $(HANDOFF_WORK)/check

handoff-check:
	$(PYTHON) scripts/check_handoff.py --handoff $(HANDOFF) --work $(HANDOFF_WORK)/check
