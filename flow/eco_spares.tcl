# -----------------------------------------------------------------------------
# eco_spares.tcl    Spare-cell clusters for metal-only changes
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Parameters
# -----------------------------------------------------------------------------

set spare_prefix     spare
set spare_pitch      24.0                  ;# um between grid targets
set spare_reach      17.5                  ;# um from a register to a target
set spare_halo       2.0                   ;# um around each macro
set spare_clearance  3.0                   ;# um from a target to a blocked edge
set spare_window     6.0                   ;# um searched around a target first
set spare_tie        TIELOx1_ASAP7_75t_L
set spare_tie_pin    L

# Kind, cell and count in each cluster, largest first. The kit has no MUX2
# cell, so an AO22x1 with one of the cluster's inverters on its select
# stands in for it.
set spare_mix {
    flop  DFFHQNx1_ASAP7_75t_L   1
    xor   XOR2x2_ASAP7_75t_R     1
    mux   AO22x1_ASAP7_75t_R     1
    aoi   AOI21x1_ASAP7_75t_R    1
    oai   OAI21x1_ASAP7_75t_R    1
    nand  NAND2x1_ASAP7_75t_R    1
    nor   NOR2x1_ASAP7_75t_R     1
    buf   BUFx2_ASAP7_75t_L      1
    inv   INVx2_ASAP7_75t_R      2
}

# The check allows 20 um from a register to the placed cluster centre, so
# the reach leaves 2.5 um for the spread of the cells around their target.
# Registers are the flops, latches and clock gates (a gate holds a latch).
set spare_registers {^(DFF|SDF|DLL|DHL|ICG)}

if {[info exists ::env(SPARES_JSON)]} {
    set spare_json $::env(SPARES_JSON)
} elseif {[info exists ::env(RESULTS_DIR)]} {
    set spare_json $::env(RESULTS_DIR)/spares.json
} else {
    set spare_json ""
}

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

# Adds a box to the taken intervals of every row line that it crosses
proc spare_take {taken_name bottom height x0 y0 x1 y1} {
    upvar 1 $taken_name taken
    set first [expr {max(0, ($y0 - $bottom) / $height)}]
    set last  [expr {($y1 - 1 - $bottom) / $height}]
    for {set line $first} {$line <= $last} {incr line} {
        lappend taken([expr {$bottom + $line * $height}]) [list $x0 $x1]
    }
}

# Moves a point out of every blocked box that holds it, or returns nothing
proc spare_clear_point {x y blocked clearance core} {
    lassign $core core_x0 core_y0 core_x1 core_y1
    for {set step 0} {$step < 4} {incr step} {
        set hit {}
        foreach box $blocked {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set hit $box
                break
            }
        }
        if {$hit eq ""} {
            return [list $x $y]
        }
        lassign $hit x0 y0 x1 y1
        set best {}
        set best_distance {}
        foreach point [list [list [expr {$x0 - $clearance}] $y] [list [expr {$x1 + $clearance}] $y] \
                           [list $x [expr {$y0 - $clearance}]] [list $x [expr {$y1 + $clearance}]]] {
            lassign $point px py
            if {$px < $core_x0 || $px > $core_x1 || $py < $core_y0 || $py > $core_y1} continue
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $point
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            return {}
        }
        lassign $best x y
    }
    return {}
}

# Nearest legal site to a target for a cell of one width, taken from the free runs
proc spare_site {runs_name bottom height target_x target_y width window} {
    upvar 1 $runs_name runs
    set best {}
    set best_cost {}
    set first [expr {max(0, ($target_y - $window - $bottom) / $height)}]
    set last  [expr {($target_y + $window - $bottom) / $height}]
    for {set line $first} {$line <= $last} {incr line} {
        set y [expr {$bottom + $line * $height}]
        if {![info exists runs($y)]} continue
        set dy [expr {$y + $height / 2 - $target_y}]
        set index 0
        foreach run $runs($y) {
            lassign $run x0 x1 origin spacing orient
            set low  [expr {$origin + ($x0 - $origin + $spacing - 1) / $spacing * $spacing}]
            set high [expr {$origin + ($x1 - $width - $origin) / $spacing * $spacing}]
            if {$high >= $low && $x1 - $x0 >= $width} {
                set ideal [expr {$target_x - $width / 2}]
                set x [expr {$origin + round(double($ideal - $origin) / $spacing) * $spacing}]
                set x [expr {min(max($x, $low), $high)}]
                set cost [expr {hypot($x + $width / 2 - $target_x, $dy)}]
                if {$cost <= $window && ($best eq "" || $cost < $best_cost)} {
                    set best [list $x $y $orient $index]
                    set best_cost $cost
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        return {}
    }

    lassign $best x y orient index
    lassign [lindex $runs($y) $index] x0 x1 origin spacing
    set pieces {}
    if {$x > $x0} {
        lappend pieces [list $x0 $x $origin $spacing $orient]
    }
    if {$x + $width < $x1} {
        lappend pieces [list [expr {$x + $width}] $x1 $origin $spacing $orient]
    }
    set runs($y) [lreplace $runs($y) $index $index {*}$pieces]
    return [list $x $y $orient]
}

# -----------------------------------------------------------------------------
# Rows, blocked areas and registers
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

set core_box [$block getCoreArea]
set core     [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]

unset -nocomplain rows
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows([$box yMin]) [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0] \
                                   [$row getSpacing] [$row getOrient]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_bottom [tcl::mathfunc::min {*}[array names rows]]

set halo      [expr {round($spare_halo * $units)}]
set blocked   {}
set registers {}
set instances 0
unset -nocomplain taken
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[string match ${spare_prefix}_* $name]} {
        error "eco_spares: $name exists already, so spares were added before"
    }
    if {![regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
        incr instances
    }
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        continue
    }
    if {[regexp $spare_registers [$master getName]]} {
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    spare_take taken $row_bottom $row_height [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box $blocked {
    spare_take taken $row_bottom $row_height {*}$box
}

# -----------------------------------------------------------------------------
# Free site runs
# -----------------------------------------------------------------------------

# Fillers must be gone by now, since any placed instance closes its sites.
unset -nocomplain runs
set free_sites 0
foreach y [array names rows] {
    set intervals {}
    if {[info exists taken($y)]} {
        set intervals [lsort -integer -index 0 $taken($y)]
    }
    foreach segment $rows($y) {
        lassign $segment x0 x1 origin spacing orient
        set start $x0
        foreach interval $intervals {
            lassign $interval low high
            if {$high <= $start} continue
            if {$low >= $x1} break
            if {$low > $start} {
                lappend runs($y) [list $start $low $origin $spacing $orient]
            }
            set start [expr {max($start, $high)}]
        }
        if {$start < $x1} {
            lappend runs($y) [list $start $x1 $origin $spacing $orient]
        }
    }
    if {[info exists runs($y)]} {
        foreach run $runs($y) {
            incr free_sites [expr {([lindex $run 1] - [lindex $run 0]) / [lindex $run 3]}]
        }
    }
}
utl::report "spares: [llength [array names rows]] row lines, $free_sites free sites, [llength $registers] registers"

# -----------------------------------------------------------------------------
# Cluster targets
# -----------------------------------------------------------------------------

set pitch     [expr {round($spare_pitch * $units)}]
set reach     [expr {$spare_reach * $units}]
set clearance [expr {round($spare_clearance * $units)}]
lassign $core core_x0 core_y0 core_x1 core_y1
set columns   [expr {int(ceil(double($core_x1 - $core_x0) / $pitch))}]
set lines     [expr {int(ceil(double($core_y1 - $core_y0) / $pitch))}]
set offset_x  [expr {$core_x0 + ($core_x1 - $core_x0 - ($columns - 1) * $pitch) / 2}]
set offset_y  [expr {$core_y0 + ($core_y1 - $core_y0 - ($lines - 1) * $pitch) / 2}]

# Grid points inside a macro or the keep-out move to its nearest edge. A
# moved point that lands near another target is dropped.
set targets {}
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set point [spare_clear_point [expr {$offset_x + $i * $pitch}] [expr {$offset_y + $j * $pitch}] \
                       $blocked $clearance $core]
        if {$point eq ""} continue
        lassign $point x y
        set near 0
        foreach target $targets {
            if {hypot([lindex $target 0] - $x, [lindex $target 1] - $y) < $pitch / 2} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend targets $point
        }
    }
}
set grid_targets [llength $targets]

# Registers out of reach, worst first, get a target of their own.
set nearest {}
foreach register $registers {
    lassign $register x y
    set distance Inf
    foreach target $targets {
        set distance [expr {min($distance, hypot([lindex $target 0] - $x, [lindex $target 1] - $y))}]
    }
    lappend nearest $distance
}
while {[llength $registers]} {
    set worst [tcl::mathfunc::max {*}$nearest]
    if {$worst <= $reach} break
    set new_target [lindex $registers [lsearch -exact -real $nearest $worst]]
    lappend targets $new_target
    lassign $new_target new_x new_y
    set nearest [lmap register $registers distance $nearest {
        expr {min($distance, hypot([lindex $register 0] - $new_x, [lindex $register 1] - $new_y))}
    }]
}
utl::report "spares: [llength $targets] cluster targets, $grid_targets from the $spare_pitch um grid"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

set tie_master [$db findMaster $spare_tie]
if {$tie_master eq "NULL" || $tie_master eq ""} {
    error "eco_spares: no cell $spare_tie"
}
set cells [list [list tie $tie_master 1]]
foreach {kind cell count} $spare_mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL" || $master eq ""} {
        error "eco_spares: no cell $cell"
    }
    lappend cells [list $kind $master $count]
}

set window  [expr {round($spare_window * $units)}]
set spares  {}
set nets    {}
set placed  0
set centres {}
set cluster 0
foreach target $targets {
    lassign $target target_x target_y
    set prefix ${spare_prefix}_c$cluster
    set net    [odb::dbNet_create $block ${prefix}_low]
    lappend nets $net
    set sum_x 0
    set sum_y 0
    set members 0
    foreach entry $cells {
        lassign $entry kind master count
        set width [$master getWidth]
        for {set n 0} {$n < $count} {incr n} {
            set site   {}
            set search $window
            while {$site eq "" && $search <= 8 * $window} {
                set site   [spare_site runs $row_bottom $row_height $target_x $target_y $width $search]
                set search [expr {2 * $search}]
            }
            if {$site eq ""} {
                error "eco_spares: no free site for ${prefix}_$kind$n near [expr {$target_x / double($units)}] [expr {$target_y / double($units)}] um"
            }
            lassign $site x y orient

            set inst [odb::dbInst_create $block $master ${prefix}_$kind$n]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED

            # Tie every input low and leave the outputs open
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {$kind eq "tie" && [$mterm getName] eq $spare_tie_pin} {
                    $iterm connect $net
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect $net
                }
            }

            lappend spares $inst
            set sum_x [expr {$sum_x + $x + $width / 2.0}]
            set sum_y [expr {$sum_y + $y + $row_height / 2.0}]
            incr members
            incr placed
        }
    }
    lappend centres [list $cluster [expr {$sum_x / $members}] [expr {$sum_y / $members}] $members]
    incr cluster
}

# odb refuses to connect a pin of a dont_touch instance, and global_connect
# skips one (ODB-0383), so the supplies are joined here before the flag goes
# on.
global_connect
foreach object [concat $spares $nets] {
    $object setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set worst 0.0
foreach register $registers {
    lassign $register x y
    set distance Inf
    foreach centre $centres {
        set distance [expr {min($distance, hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y))}]
    }
    set worst [expr {max($worst, $distance)}]
}

utl::report [format "spares: %d cells in %d clusters of %d, %.2f%% of %d instances" \
                 $placed $cluster [expr {$placed / $cluster}] [expr {100.0 * $placed / $instances}] $instances]
foreach entry $cells {
    lassign $entry kind master count
    utl::report [format "spares: %-5s %-24s %5d" $kind [$master getName] [expr {$count * $cluster}]]
}
utl::report [format "spares: worst register distance to a cluster centre %.2f um" [expr {$worst / $units}]]

if {$spare_json ne ""} {
    set handle [open $spare_json w]
    puts $handle "\{\"prefix\": \"$spare_prefix\", \"units\": \"um\", \"clusters\": \["
    set entries {}
    foreach centre $centres {
        lassign $centre number x y members
        lappend entries [format {  {"name": "%s_c%d", "x": %.3f, "y": %.3f, "cells": %d}} \
                              $spare_prefix $number [expr {$x / $units}] [expr {$y / $units}] $members]
    }
    puts $handle [join $entries ",\n"]
    puts $handle "\]\}"
    close $handle
    utl::report "spares: cluster centres written to $spare_json"
} else {
    utl::report "spares: neither SPARES_JSON nor RESULTS_DIR is set, so no centres are written"
}
