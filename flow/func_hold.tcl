# -----------------------------------------------------------------------------
# func_hold.tcl    Functional hold repair of dpin, one corner a session
# -----------------------------------------------------------------------------
# With both corners loaded, the timer gives axil_clk the slow corner's
# latency up to its divider at the fast corner too, and run 10 put 105
# buffers on paths between axil_clk and core_clk that no sign-off view
# needed. Hold is therefore repaired after the trees in one session for each
# corner, as sign-off times it.
source $::env(SCRIPTS_DIR)/load.tcl

set ::clock_tree_built 1
file copy -force $::env(DPIN_SDC_FILE) $::env(RESULTS_DIR)/func_hold.sdc
load_design 4_cts.odb func_hold.sdc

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

set corner $::env(CORNERS)

# The axil and core means at this corner, as a record of how far apart the
# two domains are at FF as well as at SS (the tree stage matches them at SS)
source [file dirname [info script]]/clock_tree.tcl
set block [ord::get_db_block]
set divider [clock_divider axil_clk]
set axil_sinks [clock_sinks [[[clock_source_inst axil_clk] findITerm Y] getNet]]
set others [dict create]
foreach iterm $axil_sinks { dict set others $iterm 1 }
foreach lane {0 1 2 3} {
    foreach iterm [clock_sinks [[$block findBTerm rx_clk$lane] getNet]] { dict set others $iterm 1 }
}
set core_registers {}
foreach iterm [clock_sinks [[$block findBTerm core_clk] getNet]] {
    if {[$iterm getInst] ne $divider && ![[[$iterm getInst] getMaster] isBlock] && ![dict exists $others $iterm]} {
        lappend core_registers $iterm
    }
}
lassign [clock_spread $core_registers] core_mean
lassign [clock_spread $axil_sinks] axil_mean
utl::report [format "func hold, %s: axil_clk mean %.1f ps, core_clk mean %.1f ps, axil %+.1f ps from the core" \
    $corner $axil_mean $core_mean [expr {$axil_mean - $core_mean}]]
utl::report "func hold, $corner: worst hold [sta::format_time [sta::worst_slack_cmd min] 4] before repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
utl::report "func hold, $corner: worst hold [sta::format_time [sta::worst_slack_cmd min] 4] after repair"

detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
