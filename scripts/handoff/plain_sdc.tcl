# -----------------------------------------------------------------------------
# plain_sdc.tcl    Constraints of one mode and corner as read
# -----------------------------------------------------------------------------

set corner $::env(HANDOFF_CORNER)
set raw    $::env(HANDOFF_RAW)

suppress_message STA 1212

if {![llength $::env(HANDOFF_LIBRARIES)]} {
    error "no Liberty files for the $corner corner"
}
foreach library $::env(HANDOFF_LIBRARIES) {
    read_liberty $library
}

read_db   $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The port budgets count from the mean clock arrival of the built tree, so
# the constraints are read as sign-off reads them, clocks propagated.
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation

write_sdc -no_timestamp -digits 6 $raw

# -----------------------------------------------------------------------------
# Clock arrival at each reference pin
# -----------------------------------------------------------------------------

# The early and late arrival of the clock's rising edge at the pin, in ps
proc rising_arrival {clock_name pin_name} {
    set clock  [sta::find_clock $clock_name]
    set vertex [lindex [[sta::get_port_pin_error pin $pin_name] vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name]} continue
            if {$name ne $clock_name} continue
            set time [sta::time_sta_ui [expr {[$path arrival] - [$clock time rise]}]]
            if {[dict exists $found $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $side]]
            }
            dict set found $side $time
        }
        $paths finish
    }
    if {[dict size $found] != 2} {
        error "no rising arrival of $clock_name at $pin_name"
    }
    return [list [dict get $found min] [dict get $found max]]
}

# Arrivals are found with the first slack.
foreach side {max min} {
    puts "plain_sdc: worst $side slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] ps"
}

set references {}
set file [open $raw]
foreach line [split [read $file] \n] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references [list $clock $pin] 1
    }
}
close $file

set file [open $raw.arrival w]
foreach reference [dict keys $references] {
    lassign $reference clock pin
    lassign [rising_arrival $clock $pin] early late
    set object   [sta::find_clock $clock]
    set waveform [lmap edge [$object waveform] { format %.3f [sta::time_sta_ui $edge] }]
    puts $file [format "%s %s %.3f %.3f %.3f %s" $clock $pin $early $late \
                    [sta::time_sta_ui [$object period]] $waveform]
}
close $file
puts "plain_sdc: [dict size $references] reference pins at $corner"
