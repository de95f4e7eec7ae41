# -----------------------------------------------------------------------------
# eco_fill.tcl    Filler cells and supplies of the patched layout
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl

read_db $::env(RESULTS_DIR)/$::env(ECO_IN)

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
report_design_area

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
