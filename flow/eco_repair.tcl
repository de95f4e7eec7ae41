# -----------------------------------------------------------------------------
# eco_repair.tcl    Timing repair of the ECO cones, one mode and corner
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl

set mode   $::env(ECO_MODE)
set corner $::env(CORNERS)
set sdc    [dict get [list func $::env(DPIN_FUNC_SDC_FILE) shift $::env(DPIN_SHIFT_SDC_FILE)] $mode]
set label  "eco repair, $mode $corner"

source [file dirname [info script]]/corner_liberty.tcl

# -----------------------------------------------------------------------------
# Design and parasitics
# -----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
source $::env(FASTROUTE_TCL)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Routed nets are extracted once the patch is routed; before that every net
# is estimated from its global route, the start nets too.
if {$::env(ECO_PARASITICS) eq "extracted"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUT)]_${mode}_$corner.spef
    write_spef $spef
    read_spef $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Start cells held
# -----------------------------------------------------------------------------

# Only the patch's cells and the nets that reach them may change. Every
# start cell keeps its master and place, and a net between start cells
# keeps its driver and loads.
# The names carry escaped brackets, so each line is split at its last space
# rather than read as a list.
set status [dict create]
set handle [open $::env(RESULTS_DIR)/eco_start_cells.txt]
while {[gets $handle line] >= 0} {
    set cut [string last " " $line]
    dict set status [string range $line 0 [expr {$cut - 1}]] [string range $line [expr {$cut + 1}] end]
}
close $handle

set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets [dict create]
set free_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set free 0
    foreach iterm [$net getITerms] {
        if {![dict exists $status [[$iterm getInst] getName]]} { set free 1; break }
    }
    if {$free} {
        lappend free_nets $net
    } else {
        dict set held_nets [$net getName] [expr {![$net isDoNotTouch]}]
        $net setDoNotTouch 1
    }
}
utl::report "$label: [llength $held_cells] start cells and [dict size $held_nets] nets held, [llength $free_nets] nets free"

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

proc cell_masters {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $masters
}

set before_pins [dict create]
foreach net $free_nets {
    dict set before_pins [$net getName] [net_pins $net]
}
set before_masters [cell_masters $block]

# Worst slack of the whole design, and of the paths through the patch
proc patch_slack {delay} {
    set paths [find_timing_paths -through [get_nets eco2_net_*] -path_delay $delay]
    if {![llength $paths]} { return "none" }
    return [format %.4f [get_property [lindex $paths 0] slack]]
}

proc report_slack {label when} {
    utl::report "$label: $when, worst setup [sta::format_time [sta::worst_slack_cmd max] 4],\
        worst hold [sta::format_time [sta::worst_slack_cmd min] 4];\
        through the patch [patch_slack max] and [patch_slack min]"
}

report_slack $label "before repair"

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
if {$mode eq "func" && $corner eq "slow"} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# New and resized cells are legalised around the held ones
foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
        $inst setPlacementStatus [dict get $status [$inst getName]]
    }
}
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
dict for {name set_here} $held_nets {
    if {$set_here} {
        [$block findNet $name] setDoNotTouch 0
    }
}

# -----------------------------------------------------------------------------
# Changes and their wires
# -----------------------------------------------------------------------------

# A resized or moved cell's nets are rerouted with the new and rewired nets
set after_masters [cell_masters $block]
set added 0
set resized 0
set moved 0
set stale [dict create]
dict for {name placed} $after_masters {
    if {![dict exists $before_masters $name]} {
        incr added
        continue
    }
    set before [dict get $before_masters $name]
    if {$before eq $placed} continue
    if {[lindex $before 0] ne [lindex $placed 0]} { incr resized } else { incr moved }
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set stale [[$iterm getNet] getName] 1
        }
    }
}
set rewired 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $held_nets $name]} continue
    if {![dict exists $stale $name] && [dict exists $before_pins $name] &&
        [dict get $before_pins $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rewired
}
global_route -end_incremental

utl::report "$label: $added cells added, $resized resized, $moved moved, $rewired nets rewired"
report_slack $label "after repair"

# Extraction orders every net's wires into paths, and a database written so
# streamed to a GDS that lacked 3 to 6 nm at 12 wire ends (run 20), so a
# session that changed nothing writes nothing.
if {$added || $resized || $moved || $rewired} {
    set handle [open $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUT)].changed a]
    puts $handle "$mode $corner: $added added, $resized resized, $moved moved, $rewired nets rewired"
    close $handle
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
} else {
    utl::report "$label: nothing changed, database not written"
}
