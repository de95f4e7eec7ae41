# -----------------------------------------------------------------------------
# eco_route.tcl    Detailed routing of the nets that the ECO touched
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl

read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
source $::env(FASTROUTE_TCL)

# The router keeps the routed nets and routes those without wires along
# their new guides; it may also move neighbouring wires to make room.
set stem [file rootname $::env(ECO_OUT)]
detailed_route \
    -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/${stem}_maze.log \
    -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
if {![design_is_routed]} {
    error "eco route: unrouted nets remain"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
