# -----------------------------------------------------------------------------
# timing_model.tcl    Liberty model of dpin at one corner, func mode
# -----------------------------------------------------------------------------

set corner $::env(HANDOFF_CORNER)

# The kit's Liberty files give timing groups on output pins, which the
# reader warns about for every cell.
suppress_message STA 1212

# Only this corner's libraries are read. With both corners loaded the model
# takes its arcs from the slow one, and hold at the top would be judged with
# the slow clock-to-output delays.
if {![llength $::env(HANDOFF_LIBRARIES)]} {
    error "no Liberty files for the $corner corner"
}
foreach library $::env(HANDOFF_LIBRARIES) {
    read_liberty $library
}

read_db   $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

write_timing_model -library_name dpin_$corner -cell_name dpin $::env(HANDOFF_LIBERTY)
