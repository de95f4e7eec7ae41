# -----------------------------------------------------------------------------
# shift_hold.tcl    Hold repair of dpin in scan shift after the trees
# -----------------------------------------------------------------------------
# The flow's SDC is the functional one, so the shift-mode paths that it does
# not time (crossings, whose hold is cut in func, and inputs against
# scan_clk) get their hold repair here, with the shift SDC, before routing.
source $::env(SCRIPTS_DIR)/load.tcl

set ::clock_tree_built 1
file copy -force $::env(DPIN_SHIFT_SDC_FILE) $::env(RESULTS_DIR)/shift_hold.sdc
load_design 4_cts.odb shift_hold.sdc

# An ICG whose SE is held at 1 passes no clock edge in the timer, so scan_en
# is left free to time the registers behind the clock gates.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# The reset inputs are repaired as if they could change 30 ps before the
# scan_clk edge: routing took 15 ps (run 05) and 10 ps (run 07) from their
# shift hold into the axil reset synchronizer, whose registers are clocked
# through the test clock delay buffers. Applied to every input in run 10,
# the same figure put 276 buffers on the lane inputs and 113 on the AXI
# inputs that no sign-off view needed, so the other inputs keep the shift
# SDC's own budget and the flow's 10 ps margin.
set_input_delay {*}[at_mean_arrival scan_clk] -min -30 [get_ports *rst_n*]

utl::report "shift hold: worst hold [sta::format_time [sta::worst_slack_cmd min] 4] before repair"
repair_timing -hold -hold_margin 10
utl::report "shift hold: worst hold [sta::format_time [sta::worst_slack_cmd min] 4] after repair"

detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
