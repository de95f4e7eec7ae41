# -----------------------------------------------------------------------------
# scan.tcl    Scan flops and chain stitching of dpin
# -----------------------------------------------------------------------------

set ::scan_chain_count 8

# Each plain flop becomes the SDFH flop of the same drive and flavour, keeps
# its name, D, CLK and QN, and takes SE from scan_en. SI stays open until the
# chains are stitched after global placement.
proc scan_replace_flops {{keep {}}} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]

    set replaced 0
    foreach inst [$block getInsts] {
        if {$inst in $keep} continue
        if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive flavour]} {
            continue
        }
        set twin [$db findMaster SDFH${drive}_$flavour]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $scan_enable
        incr replaced
    }
    puts "scan: $replaced flops replaced by SDFH scan flops"
}

# Flops, macros and ports that reach a net within a few levels of logic.
# A synchronizer's first stage has at most its reset gating in front of it.
proc scan_sources {net {depth 3}} {
    set sources {}
    if {$net eq "NULL"} { return $sources }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend sources [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
            lappend sources [list inst $inst]
        } elseif {$depth > 0} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend sources {*}[scan_sources [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $sources
}

# Flops whose D input a net reaches within a few levels of logic.
proc scan_sinks {net {depth 2}} {
    set sinks {}
    if {$net eq "NULL"} { return $sinks }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            if {[[$iterm getMTerm] getName] eq "D"} { lappend sinks $inst }
        } elseif {$depth > 0 && ![[$inst getMaster] isBlock] && ![regexp {^(DLL|DHL|ICG)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend sinks {*}[scan_sinks [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $sinks
}

# Serpentine order over horizontal stripes, from south to north.
proc scan_serpentine {flops stripe} {
    set keyed {}
    foreach flop $flops {
        lassign [dict get $::scan_place $flop] x y
        set row [expr {int(floor($y / $stripe))}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# Scan flops, their places (::scan_place) and their clocks
proc scan_domains {} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set ::scan_place {}
    set domain {}
    foreach cell [get_cells * -filter "ref_name =~ SDFH*"] {
        set inst [sta::sta_to_db_inst $cell]
        set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        set clocks [lsort [lmap clock [get_property $clock_pin clock_domains] {get_name $clock}]]
        if {[llength $clocks] != 1} {
            utl::error FLW 950 "scan: [get_full_name $cell] is clocked by {$clocks}, expected one clock"
        }
        set box [$inst getBBox]
        dict set ::scan_place $inst [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                                          [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
        dict set domain $inst [lindex $clocks 0]
    }
    return $domain
}

# First stages of synchronizers: the D input comes from another clock
# family (core_clk and axil_clk are one) or from a reset port, or the flop is
# named in first_names. The second stage is the flop that the first stage
# drives.
proc scan_synchronizers {domain {first_names {}}} {
    set first_stage {}
    set second_stage {}
    dict for {flop clock} $domain {
        if {[string map {\\ {}} [$flop getName]] in $first_names} {
            dict set first_stage $flop 1
            continue
        }
        set family [string map {axil_clk core_clk} $clock]
        foreach source [scan_sources [[$flop findITerm D] getNet]] {
            lassign $source kind object
            if {$kind eq "port" && [string match *rst_n* $object]} {
                dict set first_stage $flop 1
            } elseif {$kind eq "inst" && [dict exists $domain $object]
                      && [string map {axil_clk core_clk} [dict get $domain $object]] ne $family} {
                dict set first_stage $flop 1
            }
        }
    }
    dict for {flop unused} $first_stage {
        set sinks [lsort -unique [scan_sinks [[$flop findITerm QN] getNet]]]
        set sinks [lmap sink $sinks {
            expr {[dict exists $domain $sink] && [dict get $domain $sink] eq [dict get $domain $flop] ? $sink : [continue]}
        }]
        if {[llength $sinks] == 1} {
            dict set second_stage $flop [lindex $sinks 0]
        }
    }
    list $first_stage $second_stage
}

# Leaf groups in serpentine order of their centres, over horizontal stripes
# from south to north. Inside a group the flops follow a nearest-neighbour
# path from the one closest to the previous group's last flop.
proc scan_leaf_serpentine {flops leaf stripe} {
    set members {}
    foreach flop $flops {
        dict lappend members [dict get $leaf $flop] $flop
    }
    set keyed {}
    dict for {group group_flops} $members {
        set x 0.0
        set y 0.0
        foreach flop $group_flops {
            lassign [dict get $::scan_place $flop] fx fy
            set x [expr {$x + $fx}]
            set y [expr {$y + $fy}]
        }
        set count [llength $group_flops]
        set row [expr {int(floor($y / $count / $stripe))}]
        set along [expr {$row % 2 ? -$x / $count : $x / $count}]
        lappend keyed [list $row $along $group]
    }
    set order {}
    set last {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        set left [dict get $members [lindex $item 2]]
        if {![llength $last]} {
            lassign [dict get $::scan_place [lindex $left 0]] x y
            set last [list [expr {$x - 1e6}] $y]
        }
        while {[llength $left]} {
            lassign $last x0 y0
            set best 0
            set best_distance 1e12
            for {set index 0} {$index < [llength $left]} {incr index} {
                lassign [dict get $::scan_place [lindex $left $index]] x y
                set distance [expr {abs($x - $x0) + abs($y - $y0)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            set flop [lindex $left $best]
            lappend order $flop
            set last [dict get $::scan_place $flop]
            set left [lreplace $left $best $best]
        }
    }
    return $order
}

# Order: core_clk and axil_clk, with the lane domains, north to south, set
# into the middle of the first chain. Every chain then starts and ends on a
# flop of the clock that times the scan ports, and every second stage
# follows its first. With no leaves given, flops go in serpentine order one
# by one; with leaves, each leaf's flops stay together.
proc scan_order {domain first_stage second_stage {leaf {}}} {
    set flops [dict keys $domain]
    set clocks [lsort -unique [dict values $domain]]
    set lane_clocks [lsort [lsearch -all -inline $clocks rx_clk*]]
    set other_clocks [concat core_clk axil_clk \
                             [lsearch -all -inline -not -regexp $clocks {^(rx_clk.*|core_clk|axil_clk)$}]]
    set follower {}
    dict for {first second} $second_stage {
        dict set follower $second 1
    }
    set lane_order {}
    set core_order {}
    foreach clock [concat $lane_clocks $other_clocks] {
        set members [lmap flop $flops {expr {[dict get $domain $flop] eq $clock ? $flop : [continue]}}]
        if {[dict size $leaf]} {
            set members [scan_leaf_serpentine $members $leaf 10.0]
        } else {
            set members [scan_serpentine $members 4.0]
        }
        set group {}
        foreach flop $members {
            if {[dict exists $follower $flop]} continue
            lappend group $flop
            if {[dict exists $second_stage $flop]} {
                lappend group [dict get $second_stage $flop]
            }
        }
        if {$clock in $lane_clocks} {
            lappend lane_order {*}$group
        } else {
            lappend core_order {*}$group
        }
    }
    set length [expr {[llength $flops] / $::scan_chain_count}]
    set start [expr {($length - [llength $lane_order]) / 2}]
    if {$start < 2} {
        utl::error FLW 954 "scan: [llength $lane_order] lane flops do not fit inside one chain of $length"
    }
    set ordered [concat [lrange $core_order 0 [expr {$start - 1}]] $lane_order [lrange $core_order $start end]]
    if {[llength $ordered] != [llength $flops]} {
        utl::error FLW 953 "scan: [llength $ordered] of [llength $flops] flops ordered"
    }
    return $ordered
}

# Cuts into equal chains. A first stage and the second stage right after it
# stay together, and where a chain would end inside such a pair, or on a
# first stage, the flop after it moves in front of it, so that the chains
# stay within one flop of each other.
proc scan_cuts {ordered_name domain first_stage second_stage} {
    upvar $ordered_name ordered
    set units {}
    for {set index 0} {$index < [llength $ordered]} {incr index} {
        set flop [lindex $ordered $index]
        set next [lindex $ordered [expr {$index + 1}]]
        if {[dict exists $second_stage $flop] && [dict get $second_stage $flop] eq $next} {
            lappend units [list $flop $next]
            incr index
        } else {
            lappend units [list $flop]
        }
    }
    set total [llength $ordered]
    set cuts {0}
    set chain 1
    set position 0
    for {set index 0} {$index < [llength $units]} {incr index} {
        set target [expr {$chain * $total / $::scan_chain_count}]
        if {$chain < $::scan_chain_count} {
            set unit [lindex $units $index]
            set end [expr {$position + [llength $unit]}]
            if {$end > $target || ($end == $target && [dict exists $first_stage [lindex $unit end]])} {
                set swap -1
                for {set later [expr {$index + 1}]} {$later < [llength $units]} {incr later} {
                    set candidate [lindex $units $later]
                    if {[llength $candidate] == 1 && ![dict exists $first_stage [lindex $candidate 0]]
                        && [dict get $domain [lindex $candidate 0]] eq [dict get $domain [lindex $unit 0]]} {
                        set swap $later
                        break
                    }
                }
                if {$swap < 0} {
                    utl::error FLW 956 "scan: no flop to end chain [expr {$chain - 1}] with"
                }
                set units [lreplace $units $swap $swap]
                set units [linsert $units $index $candidate]
                set unit $candidate
                set end [expr {$position + 1}]
            }
        }
        set position [expr {$position + [llength [lindex $units $index]]}]
        if {$chain < $::scan_chain_count && $position == $target} {
            lappend cuts $position
            incr chain
        }
    }
    set ordered [concat {*}$units]
    lappend cuts $total
    if {[llength $cuts] != $::scan_chain_count + 1} {
        utl::error FLW 957 "scan: [expr {[llength $cuts] - 1}] chains cut, expected $::scan_chain_count"
    }
    if {[dict exists $first_stage [lindex $ordered end]]} {
        utl::error FLW 951 "scan: the last flop is the first stage of a synchronizer"
    }
    foreach cut [lrange $cuts 0 end-1] next [lrange $cuts 1 end] {
        foreach end [list [lindex $ordered $cut] [lindex $ordered [expr {$next - 1}]]] {
            if {[string match rx_clk* [dict get $domain $end]]} {
                utl::error FLW 955 "scan: a chain ends on [$end getName] of [dict get $domain $end]"
            }
        }
    }
    return $cuts
}

# Clock path of a register pin, as tree nets from its leaf up to the root
# with the arrival at each net's driver, and the hold skew between two
# registers: the capture clock late and the launch clock early by the
# sign-off derate below the last net that they share.
proc scan_clock_path {iterm} {
    set net [$iterm getNet]
    set key [$net getName]
    if {[info exists ::scan_clock_paths($key)]} { return $::scan_clock_paths($key) }
    set path {}
    while {$net ne "NULL"} {
        set driver [clock_net_driver $net]
        if {$driver eq "NULL"} break
        set arrival [clock_arrival $driver]
        if {$arrival eq ""} break
        lappend path [$net getName] $arrival
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    set ::scan_clock_paths($key) $path
    return $path
}

proc scan_hold_skew {launch capture {derate 0.05}} {
    set capture_path [scan_clock_path $capture]
    set common 0.0
    foreach {net arrival} [scan_clock_path $launch] {
        if {[dict exists $capture_path $net]} {
            set common $arrival
            break
        }
    }
    set early [expr {(1.0 - $derate) * ([dict get $::scan_arrivals [[$launch getInst] getName]] - $common)}]
    set late  [expr {(1.0 + $derate) * ([dict get $::scan_arrivals [[$capture getInst] getName]] - $common)}]
    expr {$late - $early}
}

# Stitching. Where a chain passes to another clock tree, or to a leaf whose
# derated hold skew on the launching flop is over lockup_skew (never behind a
# synchronizer's first stage, which must feed its second stage alone), a lockup
# latch on the launching flop's clock holds the bit through that clock's
# high phase, so that skew between them cannot cause a shift hold miss.
proc scan_connect {ordered cuts domain first_stage chain_file {lockup_skew {}}} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
    set description {}
    set latches 0
    set skew_latches 0
    set link_length 0.0
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        set net [scan_port_net scan_in\[$chain\]]
        set members [lrange $ordered [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
        set previous ""
        set cells {}
        foreach flop $members {
            set clock [dict get $domain $flop]
            set lockup 0
            if {$previous ne ""} {
                lassign [dict get $::scan_place $previous] x0 y0
                lassign [dict get $::scan_place $flop] x1 y1
                set link_length [expr {$link_length + abs($x1 - $x0) + abs($y1 - $y0)}]
                if {[dict get $domain $previous] ne $clock} {
                    set lockup 1
                } elseif {$lockup_skew ne "" && ![dict exists $first_stage $previous]
                          && [[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
                    set skew [scan_hold_skew [$previous findITerm CLK] [$flop findITerm CLK]]
                    lappend ::scan_leaf_links $skew
                    if {$skew > $lockup_skew} {
                        set lockup 1
                        incr skew_latches
                    }
                }
            }
            if {$lockup} {
                set latch [odb::dbInst_create $block $latch_master scan_lockup_$latches]
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm D] connect $net
                set net [odb::dbNet_create $block scan_lockup_net_$latches]
                incr latches
                [$latch findITerm Q] connect $net
                foreach supply {VDD VSS} {
                    set supply_net [$block findNet $supply]
                    if {$supply_net ne "NULL"} { [$latch findITerm $supply] connect $supply_net }
                }
                $latch setLocation [expr {round($x0 * $units)}] [expr {round($y0 * $units)}]
                $latch setPlacementStatus PLACED
                lappend cells [dict create name [$latch getName] kind lockup \
                                   clock [dict get $domain $previous] inverting 0 first_stage 0]
            }
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
            lappend cells [dict create name [$flop getName] kind flop clock $clock inverting 1 \
                               first_stage [dict exists $first_stage $flop]]
            set previous $flop
        }
        scan_drive_output scan_out\[$chain\] $net $chain
        lappend description [list $chain $cells]
        puts "scan: chain $chain has [llength $members] flops"
    }
    puts [format "scan: %d flops in %d chains, %d lockup latches (%d between leaves), %d synchronizer first stages, %.0f um of flop-to-flop links" \
          [llength $ordered] $::scan_chain_count $latches $skew_latches [dict size $first_stage] $link_length]
    if {[info exists ::scan_leaf_links] && [llength $::scan_leaf_links]} {
        set bins {}
        foreach bound {0 5 10 20 40 1e9} {
            dict set bins $bound [llength [lmap skew $::scan_leaf_links {expr {$skew <= $bound ? 1 : [continue]}}]]
        }
        puts "scan: [llength $::scan_leaf_links] links between leaves, derated hold skew at or below 0/5/10/20/40 ps and all: [dict values $bins]"
    }

    scan_write_description $chain_file $description
}

proc scan_stitch_chains {chain_file} {
    set domain [scan_domains]
    lassign [scan_synchronizers $domain] first_stage second_stage
    set ordered [scan_order $domain $first_stage $second_stage]
    set cuts [scan_cuts ordered $domain $first_stage $second_stage]
    scan_connect $ordered $cuts $domain $first_stage $chain_file
}

# Cells and nets are deleted through the timer, which otherwise keeps a
# lockup latch in its clock network after the database has dropped it.
proc scan_delete {inst_name net_name} {
    set inst [sta::find_instance $inst_name]
    set net [sta::find_net $net_name]
    if {$inst eq "NULL" || $inst eq "" || $net eq "NULL" || $net eq ""} {
        utl::error FLW 958 "scan: $inst_name or $net_name not found in the timer's netlist"
    }
    delete_instance $inst
    delete_net $net
}

# Chains taken apart: SI pins, lockup latches, buffers left without loads
# on the links, and the scan_out gates' chain inputs
proc scan_unstitch {} {
    set block [ord::get_db_block]
    set orphans {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set si [$inst findITerm SI]
            set net [$si getNet]
            if {$net ne "NULL"} {
                $si disconnect
                lappend orphans $net
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[string match scan_out_gate_* [$inst getName]]} {
            set input [$inst findITerm A]
            lappend orphans [$input getNet]
            $input disconnect
        }
    }
    set orphans [lmap net $orphans {$net getName}]
    set removed 0
    while {[llength $orphans]} {
        set net [$block findNet [lindex $orphans 0]]
        set orphans [lrange $orphans 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$loads || $driver eq ""} continue
        set master [[$driver getMaster] getName]
        if {![string match scan_lockup_* [$driver getName]] && ![regexp {^(BUF|HB)} $master]} continue
        if {[string match port_buffer_* [$driver getName]]} continue
        set input [$driver findITerm [expr {[string match scan_lockup_* [$driver getName]] ? "D" : "A"}]]
        lappend orphans [[$input getNet] getName]
        scan_delete [$driver getName] [$net getName]
        incr removed
    }
    puts "scan: chains taken apart, $removed lockup latches and link buffers removed"
}

# Restitching after the trees are built, with each leaf's flops adjacent.
# The first stages are those of the placement's chains, since the logic in
# front of a synchronizer may have grown by then.
proc scan_restitch_by_leaf {chain_file place_file lockup_skew} {
    set handle [open $place_file]
    set first_names [regexp -all -inline {"name": "[^"]*", "kind": "flop", "clock": "[^"]*", "inverting": [a-z]+, "first_stage": true} [read $handle]]
    close $handle
    set first_names [lmap entry $first_names {lindex [regexp -inline {"name": "([^"]*)"} $entry] 1}]

    set domain [scan_domains]
    set ::scan_arrivals {}
    set ::scan_leaf_links {}
    dict for {flop clock} $domain {
        set clock_pin [$flop findITerm CLK]
        dict set ::scan_arrivals [$flop getName] [clock_arrival $clock_pin]
        scan_clock_path $clock_pin
    }
    scan_unstitch
    lassign [scan_synchronizers $domain $first_names] first_stage second_stage
    set leaf {}
    dict for {flop clock} $domain {
        dict set leaf $flop [[[$flop findITerm CLK] getNet] getName]
    }
    set ordered [scan_order $domain $first_stage $second_stage $leaf]
    set cuts [scan_cuts ordered $domain $first_stage $second_stage]
    scan_connect $ordered $cuts $domain $first_stage $chain_file $lockup_skew
}

# The net that feeds the chain from an input port, after its port buffer.
proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 952 "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
            set output [$buffer findITerm Y]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block ${name}_buffered]
                $output connect $net
            }
        }
    }
    return $net
}

# The chain's last QN takes over the output port from its tie cell, through an
# AND with scan_en. The gate holds scan_out low in functional mode, where the
# last flop of a chain has no reset and would leave the port unknown.
proc scan_drive_output {name net chain} {
    set block [ord::get_db_block]
    set gate [$block findInst scan_out_gate_$chain]
    if {$gate ne "NULL"} {
        [$gate findITerm A] connect $net
        return
    }
    set bterm [$block findBTerm $name]
    set port_net [$bterm getNet]
    set target $bterm
    set anchor [lindex [$net getITerms] 0]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                set target [$inst findITerm A]
                set anchor [$inst findITerm Y]
            }
        }
    }

    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$chain]
    set gated [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [scan_port_net scan_en]
    [$gate findITerm Y] connect $gated
    lassign [[$anchor getInst] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    set old [$target getNet]
    $target disconnect
    $target connect $gated
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^TIE} [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
}

proc scan_write_description {path description} {
    set out [open $path w]
    puts $out "\{\"chains\": \["
    set chain_text {}
    foreach item $description {
        lassign $item chain cells
        set cell_text [lmap cell $cells {
            format {{"name": "%s", "kind": "%s", "clock": "%s", "inverting": %s, "first_stage": %s}} \
                [string map {\\ {}} [dict get $cell name]] [dict get $cell kind] [dict get $cell clock] \
                [expr {[dict get $cell inverting] ? "true" : "false"}] \
                [expr {[dict get $cell first_stage] ? "true" : "false"}]
        }]
        set flops [llength [lsearch -all -regexp $cells {kind flop}]]
        lappend chain_text [format {  {"scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "flops": %d, "cells": [%s    ]}} \
            $chain $chain $flops "\n      [join $cell_text ",\n      "]\n"]
    }
    puts $out [join $chain_text ",\n"]
    puts $out "\]\}"
    close $out
}
