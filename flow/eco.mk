# -----------------------------------------------------------------------------
# eco.mk    Revision 2 as an ECO on the routed release 1.1 layout
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Start: release 1.1, rebuilt from its commit in a folder of its own
# -----------------------------------------------------------------------------

BASE_COMMIT  = 97d6dcc5b2645b291fadabf9f111cf25603b0920
BASE_WORK   ?= build/base
BASE_RESULTS = $(BASE_WORK)/build/flow/results/asap7/dpin/base
BASE_ODB     = $(BASE_RESULTS)/6_final.odb
BASE_STAMP   = $(BASE_WORK)/base.stamp

# A trial may start from a copy of the release's database instead
ECO_BASE_TARGET ?= eco-base

ECO_VARIANT  = eco
ECO_RESULTS  = $(FLOW_WORK)/results/asap7/dpin/$(ECO_VARIANT)
ECO_REPORTS  = $(FLOW_WORK)/reports/asap7/dpin/$(ECO_VARIANT)
ECO_STEP     = bash flow/eco_step.sh
ECO_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               FLOW_HOME=$(FLOW_HOME) \
               DESIGN_CONFIG=flow/config.mk \
               WORK_HOME=$(FLOW_WORK) \
               FLOW_VARIANT=$(ECO_VARIANT) \
               DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Each stage runs through eco_step.sh, which redoes it only when the content
# of its inputs, this file among them, has changed.
ECO_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: eco-layout eco-base eco-synth eco-patch eco-repair eco-route eco-fill eco-final
.PHONY: do-eco-base do-eco-synth do-eco-patch do-eco-repair do-eco-route do-eco-reroute do-eco-fill do-eco-final

eco-base:
	$(ECO_STEP) $(BASE_STAMP) flow/eco_base.sha256 flow/eco_base.patch flow/eco_base_order.tcl \
	    -- $(ECO_MAKE) do-eco-base

# Release 1.1's make builds it, with nothing of this checkout's make
# settings in its environment, and its tree-stage database, DEF and netlist
# must match run 19's sums. Release 1.1's tree stage sorted three lists of
# instances with lsort -unique on their object handles, which hold the
# objects' addresses, so those orders followed the heap's layout and with it
# the process's environment. flow/eco_base.patch makes it take the lane leaf
# buffers in the order of flow/eco_base_order.tcl, which
# scripts/eco_base_order.tcl wrote from run 19's tree-stage database, and
# the other two lists in name order; nothing else of release 1.1's flow
# changes. A rebuild that misses a sum stops the stage.
do-eco-base:
	git cat-file -e $(BASE_COMMIT)^{commit} || \
	    { echo "eco base: commit $(BASE_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(BASE_WORK) && mkdir -p $(BASE_WORK)
	git archive -o $(BASE_WORK).tar $(BASE_COMMIT)
	tar -xf $(BASE_WORK).tar -C $(BASE_WORK) && rm $(BASE_WORK).tar
	cp flow/eco_base_order.tcl $(BASE_WORK)/flow/clock_base_order.tcl
	patch -d $(BASE_WORK) -p1 -s --no-backup-if-mismatch < flow/eco_base.patch
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES -u FLOW_VARIANT -u FLOW_WORK -u BASE_COMMIT \
	    $(MAKE) -C $(BASE_WORK) final
	cd $(BASE_RESULTS) && sha256sum -c $(CURDIR)/flow/eco_base.sha256 || \
	    { echo "eco base: the rebuild missed run 19's sums"; exit 1; }

# The order file comes from the tree-stage database of a start whose sums
# matched run 19's.
.PHONY: eco-base-order
eco-base-order: eco-base
	ODB=$(abspath $(BASE_RESULTS)/4_1_cts.odb) \
	SHA256=$$(sha256sum $(BASE_RESULTS)/4_1_cts.odb | cut -d' ' -f1) \
	OUT=flow/eco_base_order.tcl \
	    openroad -no_init -exit scripts/eco_base_order.tcl

# -----------------------------------------------------------------------------
# Resynthesis of the revised RTL with the release's settings
# -----------------------------------------------------------------------------

ECO_RTL = design.json flow/config.mk flow/flow.mk \
          $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

eco-synth:
	$(ECO_STEP) $(ECO_RESULTS)/1_synth.stamp flow/eco.mk $(ECO_RTL) -- $(ECO_MAKE) do-eco-synth

do-eco-synth:
	rm -f $(ECO_RESULTS)/1_*
	$(ECO_ORFS) synth

# -----------------------------------------------------------------------------
# Patch, placement of the new cells and spares
# -----------------------------------------------------------------------------

ECO_SPARES ?= flow/eco_spares.tcl

eco-patch: $(ECO_BASE_TARGET) eco-synth
	$(ECO_STEP) $(ECO_RESULTS)/7_2_place.stamp flow/eco.mk $(BASE_ODB) $(ECO_RESULTS)/1_2_yosys.v \
	    flow/eco_patch.py flow/eco_registers.txt flow/eco_spares.tcl -- $(ECO_MAKE) do-eco-patch

do-eco-patch:
	mkdir -p $(ECO_REPORTS)
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco_patch.py RUN_LOG_NAME_STEM=7_1_patch \
	    ECO_START=$(abspath $(BASE_ODB)) \
	    ECO_SYNTH=$(abspath $(ECO_RESULTS)/1_2_yosys.v) \
	    ECO_REGISTERS=$(abspath flow/eco_registers.txt) \
	    ECO_SPARES_TCL=$(if $(ECO_SPARES),$(abspath $(ECO_SPARES))) \
	    SPARES_JSON=$(abspath $(ECO_REPORTS)/spares.json)

# -----------------------------------------------------------------------------
# Timing repair of the patched cones, one mode and corner a session
# -----------------------------------------------------------------------------

ECO_REPAIR_STEPS = func:slow func:fast shift:fast shift:slow
ECO_SETUP_MARGIN = 15

# $(1) stem, $(2) database, $(3) parasitics
define eco_repair_round
	rm -f $(ECO_RESULTS)/$(1).changed
	for step in $(ECO_REPAIR_STEPS); do \
	    mode=$${step%:*}; corner=$${step#*:}; \
	    $(ECO_ORFS) run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=$(1)_$${mode}_$${corner} \
	        ECO_MODE=$$mode CORNERS=$$corner ECO_IN=$(2) ECO_OUT=$(2) ECO_PARASITICS=$(3) \
	        ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) || exit 1; \
	done
endef

eco-repair: eco-patch
	$(ECO_STEP) $(ECO_RESULTS)/7_3_repair.stamp flow/eco.mk $(ECO_RESULTS)/7_2_place.odb \
	    flow/eco_repair.tcl flow/corner_liberty.tcl -- $(ECO_MAKE) do-eco-repair

do-eco-repair:
	cp $(ECO_RESULTS)/7_2_place.odb $(ECO_RESULTS)/7_3_repair.odb
	$(call eco_repair_round,7_3_repair,7_3_repair.odb,global)

# -----------------------------------------------------------------------------
# Routing of the touched nets and a routed repair round
# -----------------------------------------------------------------------------

eco-route: eco-repair
	$(ECO_STEP) $(ECO_RESULTS)/7_4_route.stamp flow/eco.mk $(ECO_RESULTS)/7_3_repair.odb \
	    flow/eco_route.tcl -- $(ECO_MAKE) do-eco-route
	$(ECO_STEP) $(ECO_RESULTS)/7_6_route.stamp flow/eco.mk $(ECO_RESULTS)/7_4_route.odb \
	    flow/eco_repair.tcl flow/eco_route.tcl -- $(ECO_MAKE) do-eco-reroute

do-eco-route:
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=7_4_route \
	    ECO_IN=7_3_repair.odb ECO_OUT=7_4_route.odb

# The routed round reroutes only if it changed anything
do-eco-reroute:
	cp $(ECO_RESULTS)/7_4_route.odb $(ECO_RESULTS)/7_5_repair.odb
	$(call eco_repair_round,7_5_repair,7_5_repair.odb,extracted)
	if [ -f $(ECO_RESULTS)/7_5_repair.changed ]; then \
	    $(ECO_ORFS) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=7_6_route \
	        ECO_IN=7_5_repair.odb ECO_OUT=7_6_route.odb; \
	else \
	    cp $(ECO_RESULTS)/7_5_repair.odb $(ECO_RESULTS)/7_6_route.odb; \
	fi

# -----------------------------------------------------------------------------
# Fill, final views and GDS through the flow's own finish steps
# -----------------------------------------------------------------------------

eco-fill: eco-route
	$(ECO_STEP) $(ECO_RESULTS)/7_7_fill.stamp flow/eco.mk $(ECO_RESULTS)/7_6_route.odb \
	    flow/eco_fill.tcl $(BASE_RESULTS)/6_final.sdc -- $(ECO_MAKE) do-eco-fill

do-eco-fill:
	for file in scan_chains.json mem.json clock_period.txt; do \
	    cp $(BASE_RESULTS)/$$file $(ECO_RESULTS)/$$file; \
	done
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco_fill.tcl RUN_LOG_NAME_STEM=7_7_fill \
	    ECO_IN=7_6_route.odb ECO_OUT=5_route.odb

eco-final: eco-fill
	$(ECO_STEP) $(ECO_RESULTS)/6_final.stamp flow/eco.mk $(ECO_RESULTS)/5_route.odb \
	    $(ECO_RESULTS)/5_route.sdc flow/final_pre.tcl -- $(ECO_MAKE) do-eco-final

do-eco-final:
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_ORFS) do-finish do-gds

eco-layout: eco-final

# -----------------------------------------------------------------------------
# Record: cells and wires against the start, and the marked layout picture
# -----------------------------------------------------------------------------

ECO_RECORD = build/reports/eco

.PHONY: eco-report
eco-report:
	mkdir -p $(ECO_RECORD)
	openroad -python -exit scripts/eco_report.py --start $(BASE_ODB) --final $(ECO_RESULTS)/6_final.odb \
	    --patch $(ECO_REPORTS)/7_2_patch.json --out $(ECO_RECORD)/eco_report.json
	klayout -zz -rd gds=$(ECO_RESULTS)/6_final.gds -rd png=$(ECO_RECORD)/dpin_layout.png \
	    -rd marks=$(ECO_RECORD)/eco_report.json -r scripts/layout_picture.py
