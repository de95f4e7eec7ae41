# -----------------------------------------------------------------------------
# own_checks.mk    Project checks that make signoff runs beside signoff
# -----------------------------------------------------------------------------

PYTHON      ?= /usr/bin/python3
OWN_RESULTS ?= build/flow/results/asap7/dpin/base
OWN_ODB     ?= $(OWN_RESULTS)/6_final.odb
OWN_SPEF    ?= $(OWN_ODB:.odb=.spef)
OWN_NETLIST ?= $(OWN_RESULTS)/6_final.v
OWN_CHAINS  ?= $(OWN_RESULTS)/scan_chains.json
OWN_REPORTS ?= build/reports
OWN_CLOCKS  ?= build/signoff/dpin/timing/func/SS/sta.tsv
OWN_THREADS ?= 4
OWN_REPORTS_FLOW ?= $(ECO_REPORTS)

OWN_CHECKS = check-clocks check-gray check-cells check-clock-slew check-spares check-frozen-table sim-xprop sim-scan sim-netlist
OWN_TIMING = --odb $(OWN_ODB) --spef $(OWN_SPEF) --threads $(OWN_THREADS) --work $(OWN_REPORTS)/sessions

.PHONY: own-checks own-checks-test $(OWN_CHECKS)

# Every check runs even after one has failed, so that one sign-off run
# lists all the misses.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

check-clocks:
	$(PYTHON) scripts/check_clocks.py $(OWN_TIMING)

check-gray:
	$(PYTHON) scripts/check_gray.py $(OWN_TIMING) --report $(OWN_REPORTS)/gray_buses.txt

check-cells:
	$(PYTHON) scripts/check_cells.py --odb $(OWN_ODB) --clocks $(OWN_CLOCKS) --work $(OWN_REPORTS)/sessions

check-clock-slew:
	$(PYTHON) scripts/check_clock_slew.py $(OWN_TIMING)

check-spares:
	openroad -python -exit scripts/check_spares.py --odb $(OWN_ODB)

# The [frozen] table excepts exactly the gates that the patch swept
check-frozen-table:
	$(PYTHON) scripts/eco_frozen.py --patch $(OWN_REPORTS_FLOW)/7_2_patch.json --out signoff/eco_frozen.toml --check

# -----------------------------------------------------------------------------
# Netlist simulations
# -----------------------------------------------------------------------------

sim-xprop:
	NETLIST=$(OWN_NETLIST) WORK=$(OWN_REPORTS)/sim_xprop bash scripts/sim_xprop.sh

sim-scan:
	NETLIST=$(OWN_NETLIST) CHAINS=$(OWN_CHAINS) WORK=$(OWN_REPORTS)/sim_scan bash scripts/sim_scan.sh

sim-netlist:
	NETLIST=$(OWN_NETLIST) WORK=$(OWN_REPORTS)/sim_netlist bash scripts/sim_netlist.sh

# -----------------------------------------------------------------------------
# Bad cases of the checks
# -----------------------------------------------------------------------------

own-checks-test:
	$(PYTHON) -m pytest -q tests/test_own_checks.py
