# -----------------------------------------------------------------------------
# eco_route.tcl    Detailed routing of the nets that the ECO touched
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl

read_db $::env(RESULTS_DIR)/$::env(ECO_IN)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set stem  [file rootname $::env(ECO_OUT)]

# Read back into a new router session, the clock root nets' own routes break
# their double-spacing rule on M1 at 761 places (trial of 7_3_repair.odb),
# where the router that drew them had passed them, and no router pass
# removes them. The rule is taken off for the session and put back after.
set rules [dict create]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        dict set rules [$net getName] $rule
        $net setNonDefaultRule NULL
    }
}
utl::report "eco route: non-default rule off on [dict size $rules] clock nets for the session"

# Violations left in a router's report, and the signal nets that they name
proc route_violations {report} {
    set count 0
    set nets [dict create]
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [split [string trim $sources]] {
                if {[string match "net:*" $source]} {
                    dict set nets [string range $source 4 end] 1
                }
            }
        }
    }
    close $handle
    return [list $count [dict keys $nets]]
}

proc route_pass {block stem pass} {
    set report $::env(REPORTS_DIR)/${stem}_drc_$pass.rpt
    detailed_route \
        -output_drc $report \
        -output_maze $::env(RESULTS_DIR)/${stem}_maze.log \
        -verbose 1
    lassign [route_violations $report] count nets
    utl::report "eco route: pass $pass ended with $count violations on [llength $nets] nets"
    return [list $count $nets]
}

# The router keeps the routed nets and routes those without wires along
# their new guides, moving neighbouring wires where it must. Should
# violations remain, the nets that they name are routed again without their
# wires, and then every signal net along its guides.
lassign [route_pass $block $stem 1] count nets
if {$count > 0} {
    set cleared 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    utl::report "eco route: wires of $cleared nets named by violations taken off"
    lassign [route_pass $block $stem 2] count nets
}
if {$count > 0} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    utl::report "eco route: wires of every signal net taken off ($cleared), guides kept"
    lassign [route_pass $block $stem 3] count nets
}

dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
}

check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
if {$count > 0 || ![design_is_routed]} {
    error "eco route: $count violations or unrouted nets remain"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
