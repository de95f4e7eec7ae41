# -----------------------------------------------------------------------------
# config.mk    ORFS settings of the dpin block on asap7
# -----------------------------------------------------------------------------

DPIN_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME     = dpin
export DESIGN_NICKNAME = dpin
export PLATFORM        = asap7
export NUM_CORES       = 8

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------

export VERILOG_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE       = $(DPIN_FLOW)/flow.sdc
export DPIN_SDC_FILE  = $(DPIN_FLOW)/flow.sdc
export DPIN_FUNC_SDC_FILE  = constraints/func.sdc
export DPIN_SHIFT_SDC_FILE = constraints/shift.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT

DPIN_MACROS = fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128

export ADDITIONAL_LEFS = $(foreach macro,$(DPIN_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(DPIN_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# The macros have a typical view only, which stands in at both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC

# The stock adder map and ABC's area script leave the GF(2^10) datapaths slow
# at 1 GHz, so adders are left to ABC's speed script.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(DPIN_FLOW)/floorplan_pre.tcl
export FOOTPRINT_TCL       = $(DPIN_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(DPIN_FLOW)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(DPIN_FLOW)/macros.tcl
export PDN_TCL             = $(DPIN_FLOW)/pdn.tcl

export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60

# Design repair aims at 80% of the slew limits, since a 115-load select net
# came out 3% over its 320 ps limit after routing in run 05.
export SLEW_MARGIN           = 20
export POST_GLOBAL_PLACE_TCL = $(DPIN_FLOW)/place_post.tcl
export PRE_RESIZE_TCL        = $(DPIN_FLOW)/resize_pre.tcl
export POST_RESIZE_TCL       = $(DPIN_FLOW)/resize_post.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Port budgets follow the built tree, so timing repair waits until the SDC has
# been read again with the tree in place.
export PRE_CTS_TCL            = $(DPIN_FLOW)/cts_pre.tcl
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DPIN_FLOW)/cts_post.tcl
export HOLD_SLACK_MARGIN      = 10

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

# Hold repair at global routing leaves the paths between axil_clk and
# core_clk alone (see the file).
export PRE_GLOBAL_ROUTE_TCL   = $(DPIN_FLOW)/grt_pre.tcl

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# The test clock muxes select clocks ahead of the port reference pins, where
# report_checks -from the inputs does not end.
export SKIP_REPORT_METRICS  = 1
export PRE_FINAL_REPORT_TCL = $(DPIN_FLOW)/final_pre.tcl
