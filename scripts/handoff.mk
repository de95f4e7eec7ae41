# -----------------------------------------------------------------------------
# handoff.mk    Hand-off views of dpin from a routed database
# -----------------------------------------------------------------------------

PYTHON          ?= /usr/bin/python3
HANDOFF         ?= build/handoff
HANDOFF_RESULTS ?= $(ECO_RESULTS)
HANDOFF_WORK    ?= build/reports/handoff
HANDOFF_SIGNOFF ?= build/signoff/dpin/report.json
HANDOFF_THREADS ?= 4

HANDOFF_ODB      = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

# A setting of the flow, asked from its own Makefile without this make's flags
flow_setting = $$(env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES \
                 make --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
                 DESIGN_CONFIG=flow/config.mk print-$(1) | sed -n 's/^$(1): //p')

# Liberty files of one corner (ss or ff), kept in a list by gate_libraries.py
handoff_libraries = $$(cat $(HANDOFF_WORK)/liberty/$(1).txt)
handoff_spef      = $(HANDOFF)/dpin_$(if $(filter ss,$(1)),slow,fast).spef

# Plain constraints of one mode and corner, in an openroad session of its own
define handoff_sdc
	HANDOFF_CORNER=$(2) HANDOFF_LIBRARIES="$(call handoff_libraries,$(2))" \
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(call handoff_spef,$(2)) \
	HANDOFF_SDC=constraints/$(1).sdc HANDOFF_RAW=$(HANDOFF_WORK)/$(1)_$(2).sdc \
	    $(HANDOFF_OPENROAD) scripts/handoff/plain_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/sdc_$(1)_$(2).log; exit 1; }
	$(PYTHON) scripts/handoff/plain_sdc.py --raw $(HANDOFF_WORK)/$(1)_$(2).sdc \
	    --arrivals $(HANDOFF_WORK)/$(1)_$(2).sdc.arrival --source constraints/$(1).sdc \
	    --mode $(1) --corner $(2) --out $(HANDOFF)/dpin_$(1)_$(2).sdc
endef

# Timing model of one mode and corner, in an openroad session of its own
define handoff_model
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBRARIES="$(call handoff_libraries,$(2))" \
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(call handoff_spef,$(2)) HANDOFF_PORT_CLOCKS="$(3)" \
	HANDOFF_SDC=$(HANDOFF_WORK)/$(1)_model.sdc HANDOFF_LIBERTY=$(HANDOFF)/dpin_$(1)_$(2).lib \
	    $(HANDOFF_OPENROAD) scripts/handoff/timing_model.tcl > $(HANDOFF_WORK)/model_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/model_$(1)_$(2).log; exit 1; }
	$(PYTHON) scripts/handoff/liberty_supplies.py $(HANDOFF)/dpin_$(1)_$(2).lib
endef

HANDOFF_CHECK = SLOW_LIB_FILES="$(call handoff_libraries,ss)" FAST_LIB_FILES="$(call handoff_libraries,ff)" \
                $(PYTHON) scripts/check_handoff.py --handoff $(HANDOFF) --work $(HANDOFF_WORK)/check \
                --signoff $(HANDOFF_SIGNOFF)

.PHONY: handoff handoff-views handoff-check

handoff: eco-layout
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

# Libraries of each corner. The clock gates of the copies pass a clock that
# case analysis holds on, as in sign-off's own copies, so that shift mode
# times the registers behind them.
	mkdir -p $(HANDOFF_WORK)/liberty
	$(PYTHON) scripts/handoff/gate_libraries.py --out $(HANDOFF_WORK)/liberty \
	    --list $(HANDOFF_WORK)/liberty/ss.txt $(call flow_setting,SLOW_LIB_FILES)
	$(PYTHON) scripts/handoff/gate_libraries.py --out $(HANDOFF_WORK)/liberty \
	    --list $(HANDOFF_WORK)/liberty/ff.txt $(call flow_setting,FAST_LIB_FILES)

# Plain constraints of each mode and corner
	$(call handoff_sdc,func,ss)
	$(call handoff_sdc,func,ff)
	$(call handoff_sdc,shift,ss)
	$(call handoff_sdc,shift,ff)

# Timing models. write_timing_model adds the clock port's driving cell to
# every arc, so the models are written from copies of the constraints
# without set_driving_cell. axil_clk is related to the core_clk port.
	for mode in func shift; do \
	    grep -v '^set_driving_cell' constraints/$$mode.sdc > $(HANDOFF_WORK)/$${mode}_model.sdc; \
	    ! grep -n driving_cell $(HANDOFF_WORK)/$${mode}_model.sdc || { echo "handoff: set_driving_cell left in $${mode}_model.sdc"; exit 1; }; \
	done
	$(call handoff_model,func,ss,axil_clk)
	$(call handoff_model,func,ff,axil_clk)
	$(call handoff_model,shift,ss,)
	$(call handoff_model,shift,ff,)

# Gray pointer buses on the hand-off parasitics. A bus over its bounds is
# recorded in the report and does not stop the hand-off.
	$(MAKE) --no-print-directory check-gray OWN_RESULTS=$(HANDOFF_RESULTS) \
	    OWN_SPEF=$(HANDOFF)/dpin.spef OWN_REPORTS=$(HANDOFF_WORK)/gray \
	    || echo "handoff: the Gray bus report records a miss"
	cp $(HANDOFF_WORK)/gray/gray_buses.txt $(HANDOFF)/dpin_gray_buses.txt

# README and read-back, with the hand-off timing against sign-off's
	$(PYTHON) scripts/handoff/readme.py --handoff $(HANDOFF) --results $(HANDOFF_RESULTS)
	$(HANDOFF_CHECK)

handoff-check:
	$(HANDOFF_CHECK)
