# -----------------------------------------------------------------------------
# flow.mk    Physical flow targets of dpin through ORFS
# -----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/dpin/$(FLOW_VARIANT)
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/dpin/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin, and without it every flop maps to DFFHQN.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) \
       DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=$(FLOW_WORK) \
       FLOW_VARIANT=$(FLOW_VARIANT) \
       DONT_USE_CELLS='$(FLOW_DONT_USE)' \
       $(FLOW_ARGS)

.PHONY: synth floorplan place cts route eco final place-check place-check-test

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# Global placement and scan stitching, then port and design repair and
# legalization, which take about a minute more and give the checks a legal
# placement. The CI stops here.
place:
	$(ORFS) 3_5_place_dp

cts:
	$(ORFS) cts

route:
	$(ORFS) route

# Functional hold is repaired after the trees in one session for each
# corner, and shift-mode hold with the shift SDC in a session of its own.
# Each writes into the tree stage's database.
SHIFT_HOLD_DONE = $(FLOW_RESULTS)/4_shift_hold.done

$(SHIFT_HOLD_DONE):
	$(ORFS) cts
	for corner in fast slow; do \
	    $(ORFS) run RUN_SCRIPT=flow/func_hold.tcl RUN_LOG_NAME_STEM=4_2_func_hold_$$corner \
	        CORNERS=$$corner || exit 1; \
	done
	$(ORFS) run RUN_SCRIPT=flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_3_shift_hold
	touch $@

# The ECO stage repairs the last setup and hold misses on the routed
# database by flavour swaps, in one session for each mode and corner, as
# sign-off times them.
ECO_DONE  = $(FLOW_RESULTS)/5_eco.done
ECO_STEPS = func:slow func:fast shift:fast shift:slow

$(ECO_DONE): $(SHIFT_HOLD_DONE)
	$(ORFS) route
	for step in $(ECO_STEPS); do \
	    mode=$${step%:*}; corner=$${step#*:}; \
	    $(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$${mode}_$${corner} \
	        ECO_MODE=$$mode CORNERS=$$corner || exit 1; \
	done
	touch $@

eco: $(ECO_DONE)

final: $(ECO_DONE)
	$(ORFS) finish

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

place-check: place
	openroad -python -exit \
	    scripts/check_floorplan.py \
	    --odb $(FLOW_RESULTS)/3_5_place_dp.odb \
	    --config flow/config.mk \
	    --chains $(FLOW_RESULTS)/scan_chains_place.json

place-check-test:
	python3 -m pytest -q tests/test_check_floorplan.py
