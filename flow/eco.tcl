# -----------------------------------------------------------------------------
# eco.tcl    Last timing repairs on the routed database of dpin
# -----------------------------------------------------------------------------
# ECO_MODE selects the constraints (func repairs setup and hold, shift hold
# only) and CORNERS the one corner loaded. 5_route.odb is written again only
# when the session changed it.
source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(ECO_MODE)
set ::clock_tree_built 1
if {$mode eq "shift"} {
    file copy -force $::env(DPIN_SHIFT_SDC_FILE) $::env(RESULTS_DIR)/eco_shift.sdc
    load_design 5_route.odb eco_shift.sdc

    # An ICG whose SE is held at 1 passes no clock edge in the timer, so
    # scan_en is left free to time the registers behind the clock gates.
    unset_case_analysis [get_ports scan_en]
} else {
    load_design 5_route.odb 5_route.sdc
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Routed slack
# -----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

proc eco_slack {} {
    list [sta::format_time [sta::worst_slack_cmd max] 4] [sta::format_time [sta::worst_slack_cmd min] 4]
}

lassign [eco_slack] setup hold
utl::report "eco: $mode $::env(CORNERS) before repair, worst setup $setup, worst hold $hold"
set repair_setup [expr {$mode eq "func" && $setup < 0}]
set repair_hold  [expr {$hold < 0}]
if {!$repair_setup && !$repair_hold} {
    utl::report "eco: $mode $::env(CORNERS) needs no repair"
    exit
}

# -----------------------------------------------------------------------------
# Repair and incremental routing
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}

remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing

# Sizing keeps each cell's footprint, so that only the new buffers need room.
if {$repair_setup} {
    repair_timing -setup -setup_margin 3 -skip_last_gasp -match_cell_footprint
}
if {$repair_hold} {
    repair_timing -hold -hold_margin 3 -allow_setup_violations -match_cell_footprint
}

# New cells are legalized around locked neighbours, and only their nets lose
# their wires, so that the router leaves the rest of the layout alone.
set added {}
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
        lappend added $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $existing [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::report "eco: [llength $added] new cells, [dict size $touched] nets rerouted"
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_${mode}_$::env(CORNERS)_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
lassign [eco_slack] setup hold
utl::report "eco: $mode $::env(CORNERS) after repair, worst setup $setup, worst hold $hold"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
