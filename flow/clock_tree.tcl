# -----------------------------------------------------------------------------
# clock_tree.tcl    Clock structure procedures of dpin
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------

proc clock_is_register {master} {
    regexp {^(SDF|DFF|DLL|DHL)} [$master getName]
}

proc clock_is_gate {master} {
    regexp {^ICG} [$master getName]
}

# Clock pins of every macro, by the Liberty clock attribute
# Instances without repeats, in the order of their names. Object handles
# carry memory addresses, so a list sorted on the handles themselves can
# change order from one run to the next, and with it the order in which
# pins are moved onto a net.
proc clock_by_name {insts} {
    set keyed {}
    foreach inst [lsort -unique $insts] {
        lappend keyed [list [$inst getName] $inst]
    }
    lmap item [lsort -index 0 $keyed] {lindex $item 1}
}

proc clock_macro_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set port [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
            if {$port ne "" && [get_property [lindex $port 0] is_clock]} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# The test clock gate on a clock port net: the one combinational cell there
# with test_mode among its inputs (through buffers and inverters), whose
# output feeds only the test clock muxes. Any other cell on the port net
# stops the stage, as does a gate count other than one.
proc clock_port_gates {port {muxes 5}} {
    set gates {}
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [clock_is_register $master] || [clock_is_gate $master]} continue
        set tested 0
        set output ""
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} { set output [$pin getNet] }
            if {[$pin isInputSignal] && $pin ne $iterm && [clock_from_port [$pin getNet] test_mode]} {
                set tested 1
            }
        }
        if {!$tested} {
            error "clock: [$inst getName] ([$master getName]) on the $port net is no test clock gate"
        }
        set loads 0
        foreach load [$output getITerms] {
            if {[$load isInputSignal]} { incr loads }
        }
        if {$loads != $muxes} {
            error "clock: test clock gate [$inst getName] drives $loads pins, expected $muxes muxes"
        }
        lappend gates $iterm
    }
    if {[llength $gates] != 1} {
        error "clock: [llength $gates] test clock gates on the $port net, expected 1"
    }
    return $gates
}

# Whether a net comes from an input port through buffers and inverters
proc clock_from_port {net port} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} { return 0 }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set driver [clock_net_driver $net]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Register and macro clock pins behind a net, through buffers, inverters,
# muxes and clock gates
proc clock_sinks {net} {
    set sinks {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [clock_is_register $master]} {
                if {[[$iterm getMTerm] getName] in {CLK clk wclk rclk}} {
                    lappend sinks $iterm
                }
            } elseif {[clock_is_gate $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend queue [[$inst findITerm GCLK] getNet]
                }
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return $sinks
}

proc clock_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} { return "" }
    return $arrival
}

# Mean, earliest and latest arrival (ps) over a list of clock pins
proc clock_spread {iterms} {
    set arrivals {}
    foreach iterm $iterms {
        set arrival [clock_arrival $iterm]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} { return {0 0 0 0} }
    set sum 0.0
    foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
    list [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]
}

proc clock_source_inst {clock} {
    set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    [ord::get_db_block] findInst [string range $source 0 [expr {[string last / $source] - 1}]]
}

proc clock_iterm_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

# A buffer in front of one load pin, placed next to it
proc clock_insert_buffer {iterm cell name {location {}}} {
    set net [$iterm getNet]
    if {[llength $location]} {
        lassign $location x y
    } else {
        lassign [clock_iterm_location $iterm] x y
    }
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set buffer [odb::dbInst_create $block $master $name]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    foreach supply {VDD VSS} {
        [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    return $buffer
}

proc clock_report {label iterms} {
    lassign [clock_spread $iterms] mean earliest latest count
    utl::report [format "clock: %-28s %5d sinks  mean %6.1f  min %6.1f  max %6.1f  spread %6.1f ps" \
        $label $count $mean $earliest $latest [expr {$latest - $earliest}]]
}

# Nets of one tree from its root, through buffers only, so that gated
# branches and any inverted net are left out
proc clock_tree_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || $net in $nets} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
    return $nets
}

proc clock_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The register whose output, through buffers and inverters, is a clock source
proc clock_divider {clock} {
    set inst [clock_source_inst $clock]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {[clock_is_register [$inst getMaster]]} { return $inst }
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            error "clock: [$inst getName] ([[$inst getMaster] getName]) between $clock and its divider"
        }
        set driver [clock_net_driver [[$inst findITerm A] getNet]]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
    }
    error "clock: no divider register found behind $clock"
}

# Buffers in front of one load pin until its sinks reach a target mean
# arrival. Each buffer is placed at the pin, and the arrival is measured
# again after each one.
proc clock_delay_to {iterm sinks target cell stem {threshold 8.0}} {
    set added 0
    for {set count 0} {$count < 12} {incr count} {
        estimate_parasitics -placement
        lassign [clock_spread $sinks] mean
        set deficit [expr {$target - $mean}]
        if {$count > 0} {
            set step [expr {$previous - $deficit}]
            if {$deficit < $step / 2.0} break
        } elseif {$deficit < $threshold} {
            break
        }
        set previous $deficit
        clock_insert_buffer $iterm $cell ${stem}_$count
        incr added
    }
    utl::report [format "clock: %-28s %2d delay buffers, mean %.1f ps against %.1f ps" \
        $stem $added $mean $target]
    return $added
}

# The branch net near a pin whose driver arrival is closest to a target,
# leaving out leaf nets, whose registers a long wire would slow. A late net
# can be made to count more, where delay buffers can mend only an early one.
proc clock_macro_net {iterm root target weight {late 1.0}} {
    lassign [clock_iterm_location $iterm] x y
    set best ""
    set best_cost 1e9
    foreach net [clock_tree_nets $root] {
        set driver [clock_net_driver $net]
        if {$driver eq "NULL" || [string match clkbuf_macro_* [[$driver getInst] getName]]} continue
        set leaf 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [clock_is_register [[$load getInst] getMaster]]} { set leaf 1 }
        }
        if {$leaf} continue
        set arrival [clock_arrival $driver]
        if {$arrival eq ""} continue
        lassign [clock_iterm_location $driver] dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / 1000.0}]
        set error [expr {$arrival - $target}]
        set cost [expr {($error > 0 ? $late * $error : -$error) + $weight * $distance}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "clock: no tree net for [[$iterm getInst] getName]" }
    return $best
}

# A macro clock pin on the register tree: a buffer beside the pin, driven
# from the branch net nearby whose arrival puts the pin closest to its target
proc clock_hang_macro {iterm root target cell name {delay 25.0}} {
    $iterm connect [clock_macro_net $iterm $root [expr {$target - $delay}] 0.5]
    clock_insert_buffer $iterm $cell $name
}

# Mean arrival that leaf matching will give a tree: that of its latest leaf
proc clock_planned_mean {root} {
    set means {}
    dict for {driver registers} [clock_leaf_groups $root] {
        lappend means [lindex [clock_spread $registers] 0]
    }
    expr {[tcl::mathfunc::max {*}$means] - 6.0}
}

# Repeaters from a driver to one load pin, one every spacing along the way
proc clock_repeat_to {iterm from spacing cell stem} {
    lassign $from fx fy
    lassign [clock_iterm_location $iterm] px py
    set length [expr {abs($px - $fx) + abs($py - $fy)}]
    set count [expr {int($length / $spacing)}]
    for {set index 1} {$index <= $count} {incr index} {
        set fraction [expr {double($index) / ($count + 1)}]
        set location [list [expr {round($fx + $fraction * ($px - $fx))}] [expr {round($fy + $fraction * ($py - $fy))}]]
        clock_insert_buffer $iterm $cell ${stem}_$index $location
    }
    return $count
}

# A buffer beside a clock port that takes over every load of the port net
# but the instances kept, so that the port's driver sees a short net
proc clock_root_buffer {port cell name keep} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set master [[ord::get_db] findMaster $cell]
    set core [$block getCoreArea]
    foreach bpin [$bterm getBPins] { set box [$bpin getBBox] }
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni $keep} { lappend loads $iterm }
    }
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach supply {VDD VSS} {
        [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    return $buffer
}

# A buffer beside a net's driver that takes over all of its loads
proc clock_drive_net {net cell name} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $buffer setLocation {*}[clock_iterm_location [clock_net_driver $net]]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach supply {VDD VSS} {
        [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    return $buffer
}

# Worst slew (ps) at the load pins of a net over the corners loaded
proc clock_net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew ne "" && $slew < 1e6 && $slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

# Clock nets whose load pins see more than a slew limit. A buffer driver is
# upsized step by step up to BUFx24. With split set, a BUFx24 driver still
# over the limit then hands half of its loads to a copy fed from its own
# input net, and each sits at the centre of its half, so that no stage is
# added. The two levels below the port are left alone, since copies there
# would stretch the root wire that every sink waits on.
proc clock_repair_slew {roots limit split stem} {
    set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    set upsized 0
    set added 0
    set left {}
    for {set pass 0} {$pass < 8} {incr pass} {
        estimate_parasitics -placement
        set nets {}
        foreach root $roots {
            foreach net [clock_network_nets $root] {
                if {$net ni $nets} { lappend nets $net }
            }
        }
        set changed 0
        set left {}
        foreach net $nets {
            set slew [clock_net_slew $net]
            if {$slew <= $limit} continue
            set driver [clock_net_driver $net]
            if {$driver eq "NULL"} {
                lappend left [format "%s %.1f ps (port)" [$net getName] $slew]
                continue
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            set index [lsearch -exact $sizes [$master getName]]
            if {$index >= 0 && $index < [llength $sizes] - 1} {
                $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
                incr upsized
                incr changed
                continue
            }
            if {[clock_is_gate $master] && [clock_upsize_cell $inst]} {
                incr upsized
                incr changed
                continue
            }
            if {!$split || $index < 0} {
                lappend left [format "%s %.1f ps (%s)" [$net getName] $slew [$master getName]]
                continue
            }
            set parent [[$inst findITerm A] getNet]
            set grand [clock_net_driver $parent]
            if {$grand eq "NULL" || ([regexp {^BUF} [[[$grand getInst] getMaster] getName]]
                                     && [clock_net_driver [[[$grand getInst] findITerm A] getNet]] eq "NULL")} {
                lappend left [format "%s %.1f ps (%s, near the root)" [$net getName] $slew [$master getName]]
                continue
            }
            lassign [clock_halves $net] first second
            if {![llength $second]} {
                lappend left [format "%s %.1f ps (%s, one load)" [$net getName] $slew [$master getName]]
                continue
            }
            set block [ord::get_db_block]
            set copy [odb::dbInst_create $block $master ${stem}_$added]
            $copy setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${stem}_${added}_net]
            $output setSigType CLOCK
            foreach iterm $second {
                $iterm disconnect
                $iterm connect $output
            }
            [$copy findITerm A] connect $parent
            [$copy findITerm Y] connect $output
            foreach supply {VDD VSS} {
                [$copy findITerm $supply] connect [$block findNet $supply]
            }
            $inst setLocation {*}[clock_load_centre $net]
            $copy setLocation {*}[clock_load_centre $output]
            incr added
            incr changed
        }
        if {!$changed} break
    }
    estimate_parasitics -placement
    set worst 0.0
    foreach root $roots {
        foreach net [clock_network_nets $root] { set worst [expr {max($worst, [clock_net_slew $net])}] }
    }
    utl::report [format "clock: %-20s %3d buffers upsized, %3d copies, worst load slew %.1f ps against %.1f ps" \
        $stem $upsized $added $worst $limit]
    foreach item $left { utl::report "clock: $stem, over the limit: $item" }
    return [expr {$upsized + $added}]
}

# The load pins of a net in two halves, split at the median across the
# longer side of their box
proc clock_halves {net} {
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [clock_iterm_location $iterm] x y
        lappend loads [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
    }
    if {[llength $loads] < 2} { return [list [lmap load $loads {lindex $load 0}] {}] }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    list [lmap load [lrange $sorted 0 [expr {$half - 1}]] {lindex $load 0}] \
        [lmap load [lrange $sorted $half end] {lindex $load 0}]
}

# The centre of the box around a net's load pins, where a driver is no
# farther than half the box from any of them
proc clock_load_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [clock_iterm_location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# Every net of a clock network from its root, through buffers, inverters and
# clock gates
proc clock_network_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || $net in $nets} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[clock_is_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $nets
}

# The tree builder's latency-matching buffers, taken out again so that the
# branches can be matched at their leaves
proc clock_remove_delay_buffers {root} {
    set removed 0
    foreach net [clock_network_nets $root] {
        set driver [clock_net_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![string match delaybuf_* [$inst getName]]} continue
        set input [[$inst findITerm A] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
    return $removed
}

# Register clock pins grouped by the cell that drives their net
proc clock_leaf_groups {root} {
    set groups [dict create]
    foreach net [clock_network_nets $root] {
        set driver [clock_net_driver $net]
        if {$driver eq "NULL"} continue
        set registers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [clock_is_register [[$iterm getInst] getMaster]]} {
                lappend registers $iterm
            }
        }
        if {[llength $registers]} { dict set groups $driver $registers }
    }
    return $groups
}

# Registers that share a net with deeper branches move behind a buffer of
# their own, so that padding them leaves the branches alone.
proc clock_split_leaves {root cell stem} {
    set added 0
    set block [ord::get_db_block]
    dict for {driver registers} [clock_leaf_groups $root] {
        set net [$driver getNet]
        set branches 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [clock_is_register [[$iterm getInst] getMaster]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { incr branches }
            }
        }
        if {$branches == 0} continue
        set x 0
        set y 0
        foreach iterm $registers {
            lassign [clock_iterm_location $iterm] px py
            set x [expr {$x + $px / [llength $registers]}]
            set y [expr {$y + $py / [llength $registers]}]
        }
        set name ${stem}_split_$added
        set master [[ord::get_db] findMaster $cell]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach supply {VDD VSS} {
            [$buffer findITerm $supply] connect [$block findNet $supply]
        }
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect $output
        }
        incr added
    }

    return $added
}

# Buffers in front of each leaf driver whose registers come early, so that
# every leaf reaches the latest leaf's mean arrival
proc clock_pad_leaves {root cell tolerance stem} {
    set added 0
    set target ""

    for {set pass 0} {$pass < 3} {incr pass} {
        estimate_parasitics -placement
        set means [dict create]
        dict for {driver registers} [clock_leaf_groups $root] {
            dict set means $driver [lindex [clock_spread $registers] 0]
        }
        if {![dict size $means]} break
        if {$target eq ""} {
            set target [expr {[tcl::mathfunc::max {*}[dict values $means]] - $tolerance / 2.0}]
            set pads [clock_pad_branches $root $means $target $cell $stem]
            incr added $pads
            utl::report [format "clock: branch pass, target %.1f ps, %d buffers" $target $pads]
            continue
        }
        set pads 0
        dict for {driver mean} $means {
            if {$target - $mean <= $tolerance} continue
            set count [expr {max(1, round(($target - $mean) / $::clock_pad_delay))}]
            set input [expr {[clock_is_gate [[$driver getInst] getMaster]] ? "CLK" : "A"}]
            for {set index 0} {$index < $count} {incr index} {
                clock_insert_buffer [[$driver getInst] findITerm $input] $cell ${stem}_leaf_$added
                incr added
                incr pads
            }
        }
        utl::report [format "clock: leaf pass %d, target %.1f ps, %d buffers" $pass $target $pads]
        if {$pads == 0} break
    }
    return $added
}

# Shared padding: each branch gets, ahead of its first cell, the delay that
# all of its leaves still lack, so that buffers are shared where a whole
# branch comes early
proc clock_pad_branches {root means target cell stem} {
    set children [dict create]
    set leaves [dict create]
    dict for {driver mean} $means {
        dict set leaves [[$driver getInst] getName] [expr {$target - $mean}]
    }
    set top {}
    foreach net [clock_network_nets $root] {
        set driver [clock_net_driver $net]
        set parent [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[clock_is_register [$inst getMaster]]} continue
            set output ""
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} { set output [$pin getNet] }
            }
            if {$output eq "" || $output eq "NULL"} continue
            if {$parent eq ""} {
                lappend top [$inst getName]
            } else {
                dict lappend children $parent [$inst getName]
            }
        }
    }
    set ::clock_gaps [dict create]
    set ::clock_branch_count 0
    foreach name $top { clock_branch_gap $name $children $leaves }
    set added 0
    foreach name $top {
        incr added [clock_pad_branch $name 0.0 $children $cell $stem]
    }
    return $added
}

proc clock_branch_gap {name children leaves} {
    set gap 1e9
    if {[dict exists $leaves $name]} { set gap [dict get $leaves $name] }
    if {[dict exists $children $name]} {
        foreach child [dict get $children $name] {
            set gap [expr {min($gap, [clock_branch_gap $child $children $leaves])}]
        }
    }
    dict set ::clock_gaps $name $gap
    return $gap
}

proc clock_pad_branch {name given children cell stem} {
    set added 0
    set gap [dict get $::clock_gaps $name]
    if {$gap < 1e8} {
        set count [expr {int(($gap - $given) / $::clock_pad_delay)}]
        if {$count > 0} {
            set inst [[ord::get_db_block] findInst $name]
            set input [expr {[clock_is_gate [$inst getMaster]] ? "CLK" : "A"}]
            for {set index 0} {$index < $count} {incr index} {
                clock_insert_buffer [$inst findITerm $input] $cell ${stem}_branch_[incr ::clock_branch_count]
                incr added
            }
            set given [expr {$given + $count * $::clock_pad_delay}]
        }
    }
    if {[dict exists $children $name]} {
        foreach child [dict get $children $name] {
            incr added [clock_pad_branch $child $given $children $cell $stem]
        }
    }
    return $added
}

# The buffers of the first levels below a root, swapped to a stronger cell,
# since every sink waits on them
proc clock_upsize_trunk {root depth cell} {
    set master [[ord::get_db] findMaster $cell]
    set level [list $root]
    set count 0
    for {set index 0} {$index < $depth} {incr index} {
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
                if {[$inst getMaster] ne $master} {
                    $inst swapMaster $master
                    incr count
                }
                lappend next [[$inst findITerm Y] getNet]
            }
        }
        set level $next
    }
    return $count
}

# Buffers that drive nothing but one further buffer, left by the tree
# builder's split of gate and register branches, taken out
proc clock_remove_chain_buffers {root} {
    set removed 0
    foreach net [clock_network_nets $root] {
        set driver [clock_net_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        [lindex $loads 0] disconnect
        [lindex $loads 0] connect $input
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
    return $removed
}

# A clock mux or gate cell swapped to the next drive strength
proc clock_upsize_cell {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)x1(_ASAP7_75t_[A-Z]+)$} $name -> stem flavour]} { return 0 }
    set twin [[ord::get_db] findMaster ${stem}x2$flavour]
    if {$twin eq "NULL"} { return 0 }
    $inst swapMaster $twin
    return 1
}

# The first clock gate or the root above a cell, which names its branch
proc clock_branch_head {inst} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[clock_is_gate [$inst getMaster]]} { return [$inst getName] }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return root }
        set driver [clock_net_driver [$input getNet]]
        if {$driver eq "NULL"} { return root }
        set inst [$driver getInst]
    }
    return root
}

# Registers placed far from their leaf driver move to the nearest leaf of
# the same gated branch, since a long leaf wire breaks the clock-pin slew.
# A register of a gated branch with no leaf nearby gets a copy of the
# branch's clock gate beside it, with the same enable and test pins, clocked
# from the nearest branch net of the free tree. A copy serves every such
# register within the limit of it. Leaf matching then pads the copy's input
# to the common target, as for any other leaf.
proc clock_recluster {root limit} {
    estimate_parasitics -placement
    set leaves [dict create]
    set groups [clock_leaf_groups $root]
    dict for {driver registers} $groups {
        dict lappend leaves [clock_branch_head [$driver getInst]] $driver
    }
    set moved 0
    set copies [dict create]
    dict for {driver registers} $groups {
        set head [clock_branch_head [$driver getInst]]
        lassign [clock_iterm_location $driver] dx dy
        foreach iterm $registers {
            lassign [clock_iterm_location $iterm] x y
            set distance [expr {(abs($dx - $x) + abs($dy - $y)) / 1000.0}]
            if {$distance <= $limit} continue
            set best ""
            set best_distance [expr {$distance / 2.0}]
            foreach other [dict get $leaves $head] {
                if {$other eq $driver} continue
                lassign [clock_iterm_location $other] ox oy
                set other_distance [expr {(abs($ox - $x) + abs($oy - $y)) / 1000.0}]
                if {$other_distance < $best_distance} {
                    set best $other
                    set best_distance $other_distance
                }
            }
            if {$best eq "" && $head ne "root"} {
                set best [clock_gate_copy $root $head $iterm $limit copies]
            }
            if {$best eq ""} continue
            $iterm disconnect
            $iterm connect [$best getNet]
            incr moved
        }
    }
    return $moved
}

# The output pin of a copy of clock gate head near one register: an earlier
# copy within limit, else a new one placed at the register
proc clock_gate_copy {root head iterm limit copies_name} {
    upvar $copies_name copies
    lassign [clock_iterm_location $iterm] x y
    if {[dict exists $copies $head]} {
        foreach output [dict get $copies $head] {
            lassign [clock_iterm_location $output] ox oy
            if {(abs($ox - $x) + abs($oy - $y)) / 1000.0 <= $limit} { return $output }
        }
    }
    set block [ord::get_db_block]
    set gate [$block findInst $head]
    set clock_pin [$gate findITerm CLK]
    set count 0
    if {[dict exists $copies $head]} { set count [llength [dict get $copies $head]] }
    set name ${head}_copy_$count
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    set core [$block getCoreArea]
    set width [[$gate getMaster] getWidth]
    $copy setLocation [expr {max([$core xMin], min([$core xMax] - $width, $x))}] \
        [expr {max([$core yMin], min([$core yMax] - [[$gate getMaster] getHeight], $y))}]
    $copy setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach pin [$gate getITerms] {
        set other [$copy findITerm [[$pin getMTerm] getName]]
        if {[$pin isOutputSignal]} {
            $other connect $net
            set output $other
        } elseif {$pin ne $clock_pin && [$pin getNet] ne "NULL"} {
            $other connect [$pin getNet]
        }
    }
    [$copy findITerm CLK] connect \
        [clock_macro_net $iterm $root [clock_arrival $clock_pin] 0.5]
    dict lappend copies $head $output
    utl::report "clock: $name beside [[$iterm getInst] getName]"
    return $output
}

# -----------------------------------------------------------------------------
# Final check of the trees
# -----------------------------------------------------------------------------

# The root net above a clock pin: up through buffers and clock gates to the
# port net or the output of a clock mux
proc clock_root_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 60} {incr depth} {
        set driver [clock_net_driver $net]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[clock_is_gate $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^BUF} [$master getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return $net
        }
    }
    error "clock: no root found above [[$iterm getInst] getName]"
}

# Every tree measured on placement parasitics, found by query: the leaf
# means of core_clk and of each lane tree against their tree's register
# mean, each macro clock pin's lead on the registers of its tree, the
# axil_clk mean against the core mean in func mode, and in test mode the mean
# behind each test clock mux against the core mean. Each figure outside its
# tolerance is reported, and with stop set the stage ends with an error.
proc clock_check_trees {leaf_tolerance lead_min lead_max branch_tolerance stop {test_leads {}}} {
    set block [ord::get_db_block]
    set problems {}
    set core_root [[$block findBTerm core_clk] getNet]
    set divider [clock_divider axil_clk]
    set roots [list $core_root]
    foreach lane {0 1 2 3} {
        set mux [[lindex [[[$block findBTerm rx_clk$lane] getNet] getITerms] 0] getInst]
        foreach pin [$mux getITerms] {
            if {[$pin isOutputSignal]} { lappend roots [$pin getNet] }
        }
    }

    set axil_root [[[clock_source_inst axil_clk] findITerm Y] getNet]

    # In func mode the core tree's registers are those that the lane and
    # axil trees, behind the test clock gates, do not reach.
    set_case_analysis 0 [get_ports test_mode]
    estimate_parasitics -placement
    set others [dict create]
    foreach root [concat [lrange $roots 1 end] [list $axil_root]] {
        foreach iterm [clock_sinks $root] { dict set others $iterm 1 }
    }
    set means [dict create]
    foreach root $roots {
        set registers {}
        foreach iterm [clock_sinks $root] {
            if {[$iterm getInst] ne $divider && ![[[$iterm getInst] getMaster] isBlock]
                && ($root ne $core_root || ![dict exists $others $iterm])} {
                lappend registers $iterm
            }
        }
        lassign [clock_spread $registers] mean earliest latest
        dict set means [$root getName] $mean
        set worst 0.0
        dict for {driver group} [clock_leaf_groups $root] {
            set offset [expr {[lindex [clock_spread $group] 0] - $mean}]
            if {abs($offset) > abs($worst)} { set worst $offset }
            if {abs($offset) > $leaf_tolerance} {
                lappend problems [format "leaf %s %+.1f ps from its tree mean" [[$driver getInst] getName] $offset]
            }
        }
        utl::report [format "clock check: %-44s mean %6.1f ps, spread %5.1f ps, worst leaf %+5.1f ps" \
            [$root getName] $mean [expr {$latest - $earliest}] $worst]
    }
    foreach iterm [clock_macro_pins] {
        set root [clock_root_of $iterm]
        set lead [expr {[dict get $means [$root getName]] - [clock_arrival $iterm]}]
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        utl::report [format "clock check: macro %-38s lead %5.1f ps" $name $lead]
        if {$lead < $lead_min || $lead > $lead_max} {
            lappend problems [format "macro %s lead %.1f ps" $name $lead]
        }
    }
    set core_mean [dict get $means [$core_root getName]]
    set offset [expr {[lindex [clock_spread [clock_sinks $axil_root]] 0] - $core_mean}]
    utl::report [format "clock check: axil_clk mean %+.1f ps from the core mean" $offset]
    if {abs($offset) > $branch_tolerance} {
        lappend problems [format "axil_clk %+.1f ps from the core mean" $offset]
    }

    # Test mode: core_clk reaches every register, through the gate copies
    set_case_analysis 1 [get_ports test_mode]
    set registers {}
    foreach iterm [clock_sinks $core_root] {
        if {[$iterm getInst] ne $divider && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend registers $iterm
        }
    }
    lassign [clock_spread $registers] test_mean
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match test_clock_gate_* [$inst getName]]} continue
        incr gates
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} { set net [$pin getNet] }
        }
        set test_lead [expr {[dict exists $test_leads [$inst getName]] ? [dict get $test_leads [$inst getName]] : 0.0}]
        set offset [expr {[lindex [clock_spread [clock_sinks $net]] 0] - $test_mean}]
        utl::report [format "clock check: test mode, %-20s mean %+.1f ps from the core mean (target %+.1f ps)" \
            [$inst getName] $offset [expr {-$test_lead}]]
        if {abs($offset + $test_lead) > $branch_tolerance} {
            lappend problems [format "test mode %s %+.1f ps from the core mean, target %+.1f ps" \
                [$inst getName] $offset [expr {-$test_lead}]]
        }
    }
    if {$gates != 5} { lappend problems "$gates test clock gate copies, expected 5" }
    set_case_analysis 0 [get_ports test_mode]

    foreach problem $problems { utl::report "clock check: out of tolerance: $problem" }
    if {$stop && [llength $problems]} {
        error "clock: [llength $problems] tree figures out of tolerance after detailed placement"
    }
    return [llength $problems]
}

# A short tree below a root: one root buffer beside the root's driver, each
# register-driving buffer moved onto it and resized, and each clock gate
# moved onto it and resized to drive its registers without buffers. Buffers
# left without loads are removed. Registers on the root net stay there.
proc clock_flatten_tree {root head_cell leaf_cell gate_cell stem} {
    set block [ord::get_db_block]
    set head [clock_drive_net $root $head_cell ${stem}_head]
    set head_net [[$head findITerm Y] getNet]

    set leaves {}
    set gates {}
    set buffers {}
    foreach net [clock_network_nets $head_net] {
        set driver [clock_net_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {$inst ne $head && [regexp {^BUF} [[$inst getMaster] getName]]} { lappend buffers $inst }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[clock_is_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend gates [$iterm getInst]
            } elseif {([clock_is_register $master] || [$master isBlock])
                      && $inst ne $head && [regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend leaves $inst
            }
        }
    }
    set leaves [clock_by_name $leaves]
    set gates [clock_by_name $gates]

    # Registers behind each gate go onto the gate's own output.
    set gated {}
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        foreach iterm [clock_sinks $output] {
            if {[$iterm getNet] ne $output} {
                $iterm disconnect
                $iterm connect $output
            }
        }
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $head_net
        $gate swapMaster [[ord::get_db] findMaster $gate_cell]
        lappend gated $gate
    }
    foreach leaf $leaves {
        set below 0
        foreach gate $gates {
            if {[[$leaf findITerm A] getNet] eq [[$gate findITerm GCLK] getNet]} { set below 1 }
        }
        if {$below || [[$leaf findITerm Y] getNet] eq "NULL"} continue
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $head_net
        $leaf swapMaster [[ord::get_db] findMaster $leaf_cell]
    }

    # Buffers without loads
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        set kept {}
        foreach inst $buffers {
            set output [[$inst findITerm Y] getNet]
            set loads 0
            if {$output ne "NULL"} {
                foreach iterm [$output getITerms] {
                    if {[$iterm isInputSignal]} { incr loads }
                }
            }
            if {$loads} {
                lappend kept $inst
                continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} { odb::dbNet_destroy $output }
            incr removed
            set changed 1
        }
        set buffers $kept
    }
    utl::report "clock: [$root getName], [llength $leaves] leaf buffers and [llength $gated]\
        gates on [$head getName], $removed buffers removed"
    return $head
}

# Leaves that arrive more than tolerance after their tree's register mean lose
# the pad buffer in front of them, where it drives that leaf alone.
proc clock_unpad_late_leaves {root tolerance} {
    estimate_parasitics -placement
    set groups [clock_leaf_groups $root]
    set registers {}
    dict for {driver group} $groups { lappend registers {*}$group }
    lassign [clock_spread $registers] mean
    set removed 0
    dict for {driver group} $groups {
        if {[lindex [clock_spread $group] 0] - $mean <= $tolerance} continue
        set input [[$driver getInst] findITerm [expr {[clock_is_gate [[$driver getInst] getMaster]] ? "CLK" : "A"}]]
        set pad [clock_net_driver [$input getNet]]
        if {$pad eq "NULL" || ![string match clkbuf_pad_* [[$pad getInst] getName]]} continue
        set pad_net [$input getNet]
        set loads 0
        foreach iterm [$pad_net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads != 1} continue
        set pad_inst [$pad getInst]
        set feed [[$pad_inst findITerm A] getNet]
        $input disconnect
        $input connect $feed
        odb::dbInst_destroy $pad_inst
        odb::dbNet_destroy $pad_net
        incr removed
    }
    utl::report "clock: [$root getName], $removed pads removed from late leaves"
    return $removed
}

# Every cell from a register's output to the clock pins behind it (buffers,
# inverters, muxes, the register itself; clock gates keep their cells)
# swapped to its SLVT twin where the library has one
proc clock_swap_to_slvt {register} {
    set swapped 0
    set queue {}
    foreach iterm [$register getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
    set cells [list $register]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [clock_is_register $master]} continue
            if {[clock_is_gate $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { lappend queue [[$inst findITerm GCLK] getNet] }
                continue
            }
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    foreach inst [clock_by_name $cells] {
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> stem]} continue
        set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        incr swapped
    }
    return $swapped
}

# Fine steps after clock_delay_to: the delay buffers named stem_N are
# swapped one at a time to the next slower flavour (SLVT, LVT, RVT) while
# the sinks' mean is early, or to the next faster one while it is late, and
# a swap that leaves the mean further from the target is undone. A BUFx4
# delay buffer's SS delay is about 22 ps in SLVT, 26 in LVT and 35 in RVT,
# so a step is 4 to 9 ps where a whole buffer is 22 to 35.
proc clock_delay_tune {sinks target stem} {
    set block [ord::get_db_block]
    set slower [dict create SL L L R]
    set faster [dict create R L L SL]
    set swaps 0
    estimate_parasitics -placement
    lassign [clock_spread $sinks] mean
    for {set pass 0} {$pass < 24} {incr pass} {
        set deviation [expr {$mean - $target}]
        if {abs($deviation) < 2.0} break
        set order [expr {$deviation < 0 ? $slower : $faster}]
        set found ""
        for {set count 0} {$count < 12} {incr count} {
            set inst [$block findInst ${stem}_$count]
            if {$inst eq "NULL"} break
            if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> cell flavour]} continue
            if {![dict exists $order $flavour]} continue
            set twin [[ord::get_db] findMaster ${cell}_ASAP7_75t_[dict get $order $flavour]]
            if {$twin eq "NULL"} continue
            set found [list $inst [$inst getMaster] $twin]
            break
        }
        if {$found eq ""} break
        lassign $found inst master twin
        $inst swapMaster $twin
        estimate_parasitics -placement
        lassign [clock_spread $sinks] new_mean
        if {abs($new_mean - $target) >= abs($deviation)} {
            $inst swapMaster $master
            break
        }
        set mean $new_mean
        incr swaps
    }
    estimate_parasitics -placement
    lassign [clock_spread $sinks] mean
    utl::report [format "clock: %-28s %2d delay buffer flavour swaps, mean %.1f ps against %.1f ps" \
        $stem $swaps $mean $target]
    return $swaps
}
