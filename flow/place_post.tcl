# -----------------------------------------------------------------------------
# place_post.tcl    Scan chains and scan port buffers of dpin
# -----------------------------------------------------------------------------

source [file dirname [info script]]/scan.tcl
scan_stitch_chains $::env(RESULTS_DIR)/scan_chains_place.json

# -----------------------------------------------------------------------------
# Scan port buffers
# -----------------------------------------------------------------------------

# The chains reach scan_in and scan_out after the ports were buffered, so a
# port whose net has no buffer on it gets one here.
set block [ord::get_db_block]
estimate_parasitics -placement
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[[0-9]+\]$} [$bterm getName]]} continue
    set net [$bterm getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
    }
    if {$buffered} continue
    regsub -all {[\[\]]} [$bterm getName] _ plain
    set plain [string trimright $plain _]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name port_buffer_$plain -net_name port_net_$plain
    utl::report "scan: buffer on [$bterm getName]"
}
