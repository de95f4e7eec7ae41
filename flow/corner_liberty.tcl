# -----------------------------------------------------------------------------
# corner_liberty.tcl    Liberty of one corner for sign-off timing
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
        utl::report "liberty: [file tail $library], $count clock gate arc conditions taken off"
    }
    read_liberty $library
}
