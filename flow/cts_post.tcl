# -----------------------------------------------------------------------------
# cts_post.tcl    Macro, divider and test clock hookup, then repair
# -----------------------------------------------------------------------------

source [file dirname [info script]]/clock_tree.tcl

# The SDC is read again with the tree built, so that the port delays count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(DPIN_SDC_FILE)
estimate_parasitics -placement

set block     [ord::get_db_block]
set core_root [[$block findBTerm core_clk] getNet]
set clock_cell BUFx4_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Divider at the root
# -----------------------------------------------------------------------------

# The axil_clk divider is clocked from the core_clk port, ahead of the tree,
# so that the axil tree starts where the core tree does.
set divider [clock_divider axil_clk]
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect
$divider_clock connect $core_root

# Leaf matching
# The tree builder matches the register and clock-gate branches with delay
# buffers near the root, which leaves about 90 ps of spread between leaves.
# Those buffers are removed, and each early leaf gets buffers in front of it
# instead, up to the latest leaf's arrival.
set ::clock_pad_delay 24.0
utl::report "clock: [clock_remove_delay_buffers $core_root] tree builder delay buffers removed"
utl::report "clock: [clock_split_leaves $core_root $clock_cell clkbuf_split] registers groups split from branches"
clock_pad_leaves $core_root $clock_cell 12.0 clkbuf_pad

set core_registers {}
foreach iterm [clock_sinks $core_root] {
    if {[$iterm getInst] ne $divider} { lappend core_registers $iterm }
}
estimate_parasitics -placement
lassign [clock_spread $core_registers] core_mean
clock_report core_clk $core_registers

# -----------------------------------------------------------------------------
# Macros on the register tree
# -----------------------------------------------------------------------------

# Each macro clock pin is clocked a little ahead of the registers of its
# clock, which covers most of the macros' 50 ps input hold and gives the
# read paths the same time. The buffer's own delay is taken from a first
# hookup and the pin is moved once to the tree net that then fits best.
set macro_lead 30.0

set index 0
set macro_buffers {}
foreach entry $::clock_macro_pins {
    lassign $entry iterm root
    lassign [clock_spread [clock_sinks $root]] mean
    lappend macro_buffers [clock_hang_macro $iterm $root [expr {$mean - $macro_lead}] \
        $clock_cell clkbuf_macro_$index]
    incr index
}
estimate_parasitics -placement
foreach entry $::clock_macro_pins buffer $macro_buffers {
    lassign $entry iterm root
    lassign [clock_spread [clock_sinks $root]] mean
    set input [$buffer findITerm A]
    set delay [expr {[clock_arrival $iterm] - [clock_arrival [clock_net_driver [$input getNet]]]}]
    $input disconnect
    set best ""
    set best_cost 1e9
    lassign [clock_iterm_location $iterm] x y
    foreach net [clock_tree_nets $root] {
        set driver [clock_net_driver $net]
        if {$driver eq "NULL" || [string match clkbuf_macro_* [[$driver getInst] getName]]} continue
        set arrival [clock_arrival $driver]
        if {$arrival eq ""} continue
        lassign [clock_iterm_location $driver] dx dy
        set cost [expr {abs($arrival + $delay - $mean + $macro_lead) + 0.2 * (abs($dx - $x) + abs($dy - $y)) / 1000.0}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    $input connect $best
}
estimate_parasitics -placement
foreach entry $::clock_macro_pins {
    lassign $entry iterm root
    lassign [clock_spread [clock_sinks $root]] mean
    utl::report [format "clock: macro %-44s %6.1f ps, registers %6.1f ps" \
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [clock_arrival $iterm] $mean]
}

# -----------------------------------------------------------------------------
# axil_clk in line with core_clk
# -----------------------------------------------------------------------------

set axil_root [[[clock_source_inst axil_clk] findITerm Y] getNet]
set axil_sinks [clock_sinks $axil_root]
set index 0
foreach load [$axil_root getITerms] {
    if {![$load isInputSignal]} continue
    clock_delay_to $load $axil_sinks $core_mean $clock_cell clkbuf_axil_delay_$index
    incr index
}

# -----------------------------------------------------------------------------
# Test clock distribution
# -----------------------------------------------------------------------------

# In test mode core_clk reaches every lane tree and the axil tree through the
# test clock gate and the muxes. The gate is fed from the port, and each mux
# input gets the delay that brings its tree's mean arrival to the core mean.
set_case_analysis 1 [get_ports test_mode]
set port_location [clock_iterm_location [lindex $core_registers 0]]
foreach bpin [[$block findBTerm core_clk] getBPins] {
    set box [$bpin getBBox]
    set port_location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach entry $::clock_test_gates {
    set gate [[lindex $entry 0] getInst]
    [lindex $entry 0] connect $core_root
    lassign $port_location x y
    set core [$block getCoreArea]
    $gate setLocation $x [expr {min($y, [$core yMax] - [[$gate getMaster] getHeight])}]
}
set index 0
foreach entry $::clock_test_gates {
    set gate [[lindex $entry 0] getInst]
    foreach output [$gate getITerms] {
        if {![$output isOutputSignal]} continue
        set loads {}
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} { lappend loads $load }
        }
        foreach load $loads {
            set mux_output ""
            foreach pin [[$load getInst] getITerms] {
                if {[$pin isOutputSignal]} { set mux_output [$pin getNet] }
            }
            clock_repeat_to $load [clock_iterm_location $output] 70000 BUFx8_ASAP7_75t_L clkbuf_test_$index
            clock_delay_to $load [clock_sinks $mux_output] $core_mean $clock_cell clkbuf_test_delay_$index
            incr index
        }
    }
}
estimate_parasitics -placement
set test_sinks {}
foreach iterm [clock_sinks $core_root] {
    if {[$iterm getInst] ne $divider} { lappend test_sinks $iterm }
}
clock_report "core_clk in test mode" $test_sinks
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Trees as built
# -----------------------------------------------------------------------------

estimate_parasitics -placement
clock_report core_clk $core_registers
clock_report axil_clk $axil_sinks
foreach lane {0 1 2 3} {
    clock_report rx_clk$lane [clock_sinks [[$block findBTerm rx_clk$lane] getNet]]
}

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

repair_timing_helper

detailed_placement
check_placement -verbose
