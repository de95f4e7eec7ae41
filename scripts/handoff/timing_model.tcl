# -----------------------------------------------------------------------------
# timing_model.tcl    Liberty model of dpin at one mode and corner
# -----------------------------------------------------------------------------

set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)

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

# write_timing_model relates a check or an output only to a clock that has a
# port among its sources. A divided clock named in HANDOFF_PORT_CLOCKS also
# gets its source port as a source, so that its ports are related to the
# port clock edge that starts each of its own edges. Its registers are still
# reached only through the divider, with the divider's delay in every arc.
rename create_generated_clock model_create_generated_clock
proc create_generated_clock {args} {
    set at [lsearch -exact $args -name]
    if {$at < 0 || [lindex $args $at+1] ni $::env(HANDOFF_PORT_CLOCKS)} {
        return [uplevel 1 [list model_create_generated_clock {*}$args]]
    }
    set source [get_ports [get_full_name [lindex $args [lsearch -exact $args -source]+1]]]
    set master {}
    foreach clock [all_clocks] {
        set names [lmap pin [get_property $clock sources] { get_full_name $pin }]
        if {[get_full_name $source] in $names} { set master [get_name $clock] }
    }
    if {$master eq ""} {
        error "no clock on [get_full_name $source], the source of [lindex $args $at+1]"
    }
    set pins [concat [get_pins [lindex $args end]] $source]
    uplevel 1 [list model_create_generated_clock -add -master_clock $master {*}[lrange $args 0 end-1] $pins]
}

# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

write_timing_model -library_name dpin_${mode}_$corner -cell_name dpin $::env(HANDOFF_LIBERTY)
