# -----------------------------------------------------------------------------
# layout.tcl    Netlist, abstract and parasitics of routed dpin
# -----------------------------------------------------------------------------

set views $::env(HANDOFF_VIEWS)
set work  $::env(HANDOFF_WORK)

read_db $::env(HANDOFF_ODB)

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

# Taps, fillers and decaps have no signal pin and stay out of the netlist, as
# in the flow's own 6_final.v.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}

write_verilog -remove_cells $physical $views/dpin.v

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole outline.
# abstract_lef.py then takes out the M9 blockage, so that the supply straps
# stay open to the router's grid, and opens M1 to M7 over the keep-out, where
# the router places and wires its process monitor and thermal sensor.
write_abstract_lef -bloat_occupied_layers $work/dpin_abstract.lef

# Keep-out: the hard placement blockage at the die's south-west corner, in um
set block [ord::get_db_block]
set die   [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getInstance] ne "NULL" || [$blockage isSoft]} continue
    if {[$box xMin] != [$die xMin] || [$box yMin] != [$die yMin]} continue
    lappend keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $units}
    }]
}
if {[llength $keepouts] != 1} {
    utl::error FLW 970 "handoff: [llength $keepouts] hard placement blockages at the south-west corner, expected 1"
}
set file [open $work/keepout.txt w]
puts $file [lindex $keepouts 0]
close $file

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The kit has one RC set, so the slow and fast SPEF come from one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)

write_spef $views/dpin_slow.spef
write_spef $views/dpin_fast.spef
