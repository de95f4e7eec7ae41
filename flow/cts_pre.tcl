# -----------------------------------------------------------------------------
# cts_pre.tcl    Clock wire estimate and tree exclusions of dpin
# -----------------------------------------------------------------------------

source [file dirname [info script]]/clock_tree.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 and above. The M5 figure gives the tree builder realistic delays.
set_wire_rc -clock -layer M5

# Macro clock pins
# The tree builder would put the ten macros on a branch of their own. They
# are taken off here and hung on the register tree after it is built.
# The specification's ten macros have 18 clock pins (a write and a read
# clock on each of the eight two-port macros, one clock on each of the two
# single-port ones); another count means the netlist differs from it.
set ::clock_macro_pins {}
foreach iterm [clock_macro_pins] {
    lappend ::clock_macro_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
}
if {[llength $::clock_macro_pins] != 18} {
    error "clock: [llength $::clock_macro_pins] macro clock pins found, expected 18"
}

# Test clock gate
# core_clk reaches the test clock muxes through one gate. Left on the tree,
# it is balanced as a leaf and the lane trees start after the core insertion.
set ::clock_test_gates {}
foreach iterm [clock_port_gates core_clk] {
    lappend ::clock_test_gates [list $iterm [$iterm getNet]]
    $iterm disconnect
}
utl::report "clock: [llength $::clock_macro_pins] macro clock pins and\
    [llength $::clock_test_gates] test clock gate pins left out of the tree"
