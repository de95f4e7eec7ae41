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

# Every layer that the block uses is blocked over the whole outline. The M9
# blockage is taken out afterwards by abstract_lef.py, so that the supply
# straps stay open to the router's grid.
write_abstract_lef -bloat_occupied_layers $work/dpin_abstract.lef

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The kit has one RC set, so the slow and fast SPEF come from one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)

write_spef $views/dpin_slow.spef
write_spef $views/dpin_fast.spef
