# -----------------------------------------------------------------------------
# floorplan_post.tcl    Keep-out and scan flops of dpin
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Keep-out for the process monitor and thermal sensor
# -----------------------------------------------------------------------------

set keepout [lmap value $::dpin_floorplan(keepout) {expr {round($value * $units)}}]

odb::dbBlockage_create $block {*}$keepout

# Every signal layer is blocked. M8 and M9 stay open, so the supply mesh
# passes over the corner.
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# The rows under the keep-out are cut back to its east edge, so that no tap
# or filler lands in it.
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_y1 || [$box xMin] >= $keepout_x1} continue
    set site  [$row getSite]
    set pitch [$row getSpacing]
    set name  [$row getName]
    set sites [expr {([$box xMax] - $keepout_x1) / $pitch}]
    set start [expr {[$box xMax] - $sites * $pitch}]
    set y     [$box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $pitch
}

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

# The axil_clk divider is clocked from the port ahead of the core tree, so it
# stays a plain flop outside the chains.
source [file dirname [info script]]/clock_tree.tcl
source [file dirname [info script]]/scan.tcl
set divider [clock_divider axil_clk]
utl::report "scan: [$divider getName] kept out of the chains"
scan_replace_flops [list $divider]
