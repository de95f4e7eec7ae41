# -----------------------------------------------------------------------------
# eco.tcl    Routed slack of dpin by mode and corner
# -----------------------------------------------------------------------------
# ECO_MODE selects the sign-off constraints and CORNERS the one corner loaded.
# The stage swaps cells between threshold flavours of one footprint on the
# failing paths only when ECO_SWAP is 1. In run 05 the swaps left 13,825
# M2 minimum-area and 17,816 V1 enclosure violations behind, because the
# flavours' pin shapes differ, so by default the stage reports and writes
# nothing.
source $::env(SCRIPTS_DIR)/load.tcl

set mode   $::env(ECO_MODE)
set corner $::env(CORNERS)
set sdc    [dict get [list func $::env(DPIN_FUNC_SDC_FILE) shift $::env(DPIN_SHIFT_SDC_FILE)] $mode]

# -----------------------------------------------------------------------------
# Libraries of this corner
# -----------------------------------------------------------------------------

source [file dirname [info script]]/corner_liberty.tcl

# -----------------------------------------------------------------------------
# Design, parasitics and constraints
# -----------------------------------------------------------------------------

# extract_parasitics fills the database but not the timer, so the SPEF is
# written and read back. The SDC is read after it, because the port budgets
# count from the mean clock arrival of the extracted tree.
read_db $::env(RESULTS_DIR)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_eco_${mode}_$corner.spef
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Flavour swaps
# -----------------------------------------------------------------------------

# Flavours from fast to slow
set flavours {SL L R}

proc eco_slack {} {
    list [sta::format_time [sta::worst_slack_cmd max] 4] [sta::format_time [sta::worst_slack_cmd min] 4]
}

# The same cell one flavour slower (step 1) or faster (step -1), or ""
proc eco_neighbour {master step} {
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [$master getName] -> stem flavour]} { return "" }
    set index [lsearch -exact $::flavours $flavour]
    if {$index < 0} { return "" }
    set other [lindex $::flavours [expr {$index + $step}]]
    if {$other eq ""} { return "" }
    set twin [[ord::get_db] findMaster $stem$other]
    if {$twin eq "NULL"} { return "" }
    return $twin
}

# Combinational cells of a path's data part, from the endpoint back
proc eco_path_cells {path_end} {
    set cells {}
    set points [lreverse [get_property $path_end points]]
    foreach point [lrange $points 1 end-1] {
        set pin [get_property $point pin]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|ICG)} [$master getName]]} continue
        if {$inst ni $cells} { lappend cells $inst }
    }
    return $cells
}

# Each failing path swaps one more cell per pass, the one nearest its
# endpoint that still has a slower (hold) or faster (setup) flavour.
proc eco_swap {delay step passes} {
    set swapped 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set ends [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 5000 -endpoint_path_count 1]
        if {![llength $ends]} break
        set changed 0
        foreach path_end $ends {
            foreach inst [eco_path_cells $path_end] {
                set twin [eco_neighbour [$inst getMaster] $step]
                if {$twin eq ""} continue
                $inst swapMaster $twin
                incr changed
                break
            }
        }
        incr swapped $changed
        utl::report "eco: pass $pass, [llength $ends] failing $delay paths, $changed cells swapped"
        if {!$changed} break
    }
    return $swapped
}

lassign [eco_slack] setup hold
utl::report "eco: $mode $corner before repair, worst setup $setup, worst hold $hold"

set swapped 0
if {![info exists ::env(ECO_SWAP)] || $::env(ECO_SWAP) ne "1"} {
    utl::report "eco: $mode $corner reported only"
    exit
}
if {$mode eq "func" && $setup < 0} {
    incr swapped [eco_swap max -1 6]
}
if {$hold < 0} {
    incr swapped [eco_swap min 1 6]
}

lassign [eco_slack] setup hold
utl::report "eco: $mode $corner after repair, $swapped swaps, worst setup $setup, worst hold $hold"
if {$swapped} {
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
