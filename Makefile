# ---------------------------------------------------------------------------
# Makefile    build, test and sign-off targets of the dpin block
# ---------------------------------------------------------------------------
SHELL        := /bin/bash
PYTHON       ?= /usr/bin/python3
SIGNOFF      ?= signoff
CONFIG       := signoff/dpin.toml
export TMPDIR := /tmp

.PHONY: all ci model tests bench function early signoff handoff clean

all: place

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------
model:
	$(PYTHON) -m pytest -q model

tests:
	$(PYTHON) -m pytest -q tests

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# ---------------------------------------------------------------------------
# Physical flow (synth, floorplan, place, cts, route, final)
# ---------------------------------------------------------------------------
include flow/flow.mk

PLACED_ODB = $(FLOW_RESULTS)/3_5_place_dp.odb

include flow/eco.mk

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) -D variant=$(FLOW_VARIANT) --out build/signoff/early

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
ci: model tests function place place-check early

# ---------------------------------------------------------------------------
# Sign-off: the signoff command and the project's own checks
# ---------------------------------------------------------------------------
# The release layout is the ECO on release 1.1 (flow/eco.mk). The plain flow
# above still runs the revised RTL from synthesis, through placement in CI.
OWN_RESULTS = $(ECO_RESULTS)
include scripts/own_checks.mk

signoff: eco-layout
	status=0; \
	$(SIGNOFF) run $(CONFIG) -D variant=$(ECO_VARIANT) --out build/signoff/dpin || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
include scripts/handoff.mk

clean:
	rm -rf build/flow build/signoff build/reports build/handoff build/base
