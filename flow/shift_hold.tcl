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

# Hold repair may use the kit's hold buffer cells, HB1xp67 to HB4xp67, which
# the platform's dont-use list keeps out of every other step with the other
# xp67 cells to ease congestion. The resizer takes the buffer with the most
# delay at the fast corner, HB4xp67 at 34 to 41 ps (FF, RVT, light load),
# where BUFx2 gives 13 to 19 ps, so a path short of 20 to 35 ps gets one
# cell in place of two or three.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# The core and axil reset inputs are repaired as if they could change 30 ps
# before the scan_clk edge: routing took 15 ps (run 05) and 10 ps (run 07) from their
# shift hold into the axil reset synchronizer, whose registers are clocked
# through the test clock delay buffers. Applied to every input in run 10,
# the same figure put 276 buffers on the lane inputs and 113 on the AXI
# inputs that no sign-off view needed, so the other inputs keep the shift
# SDC's own budget and the flow's 10 ps margin.
set_input_delay {*}[at_mean_arrival scan_clk] -min -30 [get_ports {core_rst_n axil_rst_n}]

# The lane reset inputs go to synchronizers behind the lane test-mode
# branches, which arrived 8 to 13 ps later once routed than the tree stage
# estimates (run 11). At 30 ps they took six or seven buffers each in a
# trial; they are repaired as if they could change 15 ps before the edge.
set_input_delay {*}[at_mean_arrival scan_clk] -min -15 [get_ports rx_rst_n*]

# The rx data inputs are repaired as if they could change 10 ps before the
# edge, for the same drift: in runs 13 and 14 seven lane 1 inputs that had
# met the 10 ps margin here without a buffer missed shift hold by 1.2 and
# 1.4 ps at FF once routed.
set_input_delay {*}[at_mean_arrival scan_clk] -min -10 [get_ports {rx_data* rx_valid*}]

# The AXI inputs are captured behind the axil test-mode branch, which
# arrived 19 ps later against the core registers once routed than the tree
# stage estimates (run 11), and 36 of them missed shift hold by up to 3.4 ps
# at FF after repair to the 10 ps margin. They are repaired as if they could
# change 20 ps before the scan_clk edge, which covers that drift.
set_input_delay {*}[at_mean_arrival scan_clk] -min -20 [get_ports {axil_*} -filter "direction == input"]

utl::report "shift hold: worst hold [sta::format_time [sta::worst_slack_cmd min] 4] before repair"
repair_timing -hold -hold_margin 10
utl::report "shift hold: worst hold [sta::format_time [sta::worst_slack_cmd min] 4] after repair"

detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
