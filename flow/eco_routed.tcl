# -----------------------------------------------------------------------------
# eco_routed.tcl    Netlist repairs of the routed dpin database
# -----------------------------------------------------------------------------
# Two repairs, each found by query, then one incremental route.
#
# A lockup latch right behind a synchronizer's first stage is removed, so
# that the first stage feeds its second stage alone, as the crossing rules
# ask. The tree stage of run 11 put seven there, where the two stages sat on
# leaves with more than 5 ps of derated skew.
#
# The test clock delay buffers in front of each test mux bring that tree's
# mean to the core mean on placement parasitics. Where the routed database
# misses shift hold at FF on registers behind one mux, the delay buffer next
# to that mux is removed. In run 11 the AXI inputs missed shift hold by up to
# 3.4 ps at FF, with the axil registers 39 ps after the reference register
# in test mode. The stage stops if a path launched behind that mux and
# captured elsewhere has less hold slack than the buffer's delay.
source $::env(SCRIPTS_DIR)/load.tcl

set mode   shift
set corner fast
set sdc    [dict get [list func $::env(DPIN_FUNC_SDC_FILE) shift $::env(DPIN_SHIFT_SDC_FILE)] $mode]

# -----------------------------------------------------------------------------
# Libraries of this corner
# -----------------------------------------------------------------------------

# The kit's ICG arcs carry a when condition, under which OpenSTA passes no
# clock edge through a gate whose SE is held at 1 in shift. The sequential
# libraries are read from a run-time copy without it, so that the registers
# behind the gates are timed in both modes.
suppress_message STA 1212
set copies $::env(OBJECTS_DIR)/eco_liberty
file mkdir $copies
foreach library $::env([string toupper $corner]_LIB_FILES) {
    if {[regexp {_SEQ_} [file tail $library]]} {
        if {[file extension $library] eq ".gz"} {
            set text [exec gzip -dc $library]
        } else {
            set handle [open $library]
            set text [read $handle]
            close $handle
        }
        set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";(?=\n\s*cell_(rise|fall))} $text "" text]
        set library $copies/[file rootname [file tail [regsub {\.gz$} $library ""]]].lib
        set handle [open $library w]
        puts -nonewline $handle $text
        close $handle
        utl::report "eco: [file tail $library], $count clock gate arc conditions taken off"
    }
    read_liberty $library
}

# -----------------------------------------------------------------------------
# Design, parasitics and constraints
# -----------------------------------------------------------------------------

# extract_parasitics fills the database but not the timer, so the SPEF is
# written and read back. The SDC is read after it, because the port budgets
# count from the mean clock arrival of the extracted tree.
read_db $::env(RESULTS_DIR)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_eco_routed.spef
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Delay buffers behind failing endpoints
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# The test clock delay buffer that drives a test mux, found upward from a
# register's clock pin
proc eco_test_delay {iterm} {
    set queue [list [$iterm getNet]]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {[string match clkbuf_test_delay_* [$inst getName]]} { return $inst }
            if {[regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { lappend queue [$input getNet] }
            }
        }
    }
    return ""
}

# The database instance of a pin, or "" for a port
proc eco_inst {pin} {
    if {[$pin is_top_level_port]} { return "" }
    return [sta::sta_to_db_inst [$pin instance]]
}

set removals {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
    set endpoint [eco_inst [get_property $path_end endpoint]]
    set delay ""
    if {$endpoint eq ""} {
        utl::error FLW 962 "eco: port [get_full_name [get_property $path_end endpoint]] misses shift hold"
    }
    foreach iterm [$endpoint getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { set delay [eco_test_delay $iterm] }
    }
    if {$delay eq ""} {
        utl::error FLW 960 "eco: [$endpoint getName] misses hold with no test clock delay buffer in front"
    }
    set slack [get_property $path_end slack]
    if {![dict exists $removals [$delay getName]] || $slack < [lindex [dict get $removals [$delay getName]] 1]} {
        dict set removals [$delay getName] [list $delay $slack]
    }
}
if {![dict size $removals]} {
    utl::report "eco: no shift hold miss at FF behind a test clock delay buffer"
}

# Each removal moves every register behind its mux earlier by the buffer's
# delay, so the paths launched there and captured elsewhere must have that
# much hold slack to spare.
source [file dirname [info script]]/clock_tree.tcl
set edits {}
dict for {name entry} $removals {
    lassign $entry buffer slack
    set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    set output [[$buffer findITerm Y] getNet]
    set mux ""
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { set mux [$iterm getInst] }
    }
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} { set tree [$iterm getNet] }
    }
    set launch_pins {}
    set behind {}
    foreach iterm [clock_sinks $tree] {
        lappend launch_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        dict set behind [[$iterm getInst] getName] 1
    }
    set spare 1e9
    foreach path [find_timing_paths -path_delay min -from $launch_pins -group_path_count 2000 -endpoint_path_count 1] {
        set end [eco_inst [get_property $path endpoint]]
        if {$end ne "" && [dict exists $behind [$end getName]]} continue
        set spare [expr {min($spare, [get_property $path slack])}]
    }
    utl::report [format "eco: %s, %.1f ps, worst miss behind it %.2f ps, worst hold launched behind it %.2f ps" \
        $name $delay $slack $spare]
    if {$slack + $delay < 1.0 || $spare - $delay < 1.0} {
        utl::error FLW 961 "eco: removing $name would leave a shift hold miss"
    }
    lappend edits $buffer
}

# -----------------------------------------------------------------------------
# Lockup latches behind first stages
# -----------------------------------------------------------------------------

set chain_file $::env(RESULTS_DIR)/scan_chains.json
set handle [open $chain_file]
set chain_text [read $handle]
close $handle
set latches {}
set previous_first 0
foreach entry [regexp -all -inline {\{"name": "[^"]*", "kind": "[a-z]+", "clock": "[^"]*", "inverting": [a-z]+, "first_stage": [a-z]+\}} $chain_text] {
    regexp {"name": "([^"]*)", "kind": "([a-z]+)".*"first_stage": ([a-z]+)} $entry -> name kind first
    if {$kind eq "lockup" && $previous_first} { lappend latches $name }
    set previous_first [expr {$kind eq "flop" && $first eq "true"}]
}
utl::report "eco: [llength $latches] lockup latches behind synchronizer first stages"

# -----------------------------------------------------------------------------
# Removal and routing
# -----------------------------------------------------------------------------

# A session of its own knows nothing of the flow's routing layers.
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
foreach name $latches {
    set latch [$block findInst $name]
    set input [[$latch findITerm D] getNet]
    set output [[$latch findITerm Q] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $latch
    odb::dbNet_destroy $output
    if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
    regsub "\n\\s*\\{\"name\": \"$name\", \"kind\": \"lockup\"\[^\n\]*\\}," $chain_text "" chain_text
    utl::report "eco: $name removed"
}
foreach buffer $edits {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    utl::report "eco: [$buffer getName] removed"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_routed_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
set handle [open $chain_file w]
puts -nonewline $handle $chain_text
close $handle
