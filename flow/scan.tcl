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

proc scan_stitch_chains {chain_file} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]

    # Flops, their places and their clocks
    set ::scan_place {}
    set domain {}
    set flops {}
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
        lappend flops $inst
    }

    # First stages of synchronizers: the D input comes from another clock
    # family (core_clk and axil_clk are one) or from a reset port. The second
    # stage is the flop that the first stage drives.
    set first_stage {}
    set second_stage {}
    foreach flop $flops {
        set family [string map {axil_clk core_clk} [dict get $domain $flop]]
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

    # Order: core_clk and axil_clk in serpentine order, with the lane domains,
    # north to south, set into the middle of the first chain. Every chain then
    # starts and ends on a flop of the clock that times the scan ports, and
    # every second stage follows its first.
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
        set group {}
        foreach flop [scan_serpentine $members 4.0] {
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

    # Cuts into equal chains, moved on by one where a chain would end on a
    # first stage
    set total [llength $ordered]
    set cuts {0}
    for {set chain 1} {$chain < $::scan_chain_count} {incr chain} {
        set cut [expr {$chain * $total / $::scan_chain_count}]
        while {[dict exists $first_stage [lindex $ordered [expr {$cut - 1}]]]} {
            incr cut
        }
        lappend cuts $cut
    }
    lappend cuts $total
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

    # Stitching. Where a chain passes to another clock tree, a lockup latch on
    # the launching flop's clock holds the bit through that clock's high
    # phase, so that skew between the trees cannot cause a shift hold miss.
    set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
    set description {}
    set latches 0
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        set net [scan_port_net scan_in\[$chain\]]
        set members [lrange $ordered [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
        set previous ""
        set cells {}
        foreach flop $members {
            set clock [dict get $domain $flop]
            if {$previous ne "" && [dict get $domain $previous] ne $clock} {
                set latch [odb::dbInst_create $block $latch_master scan_lockup_$latches]
                [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm D] connect $net
                set net [odb::dbNet_create $block scan_lockup_net_$latches]
                incr latches
                [$latch findITerm Q] connect $net
                lassign [dict get $::scan_place $previous] x y
                $latch setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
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
    puts "scan: $total flops in $::scan_chain_count chains, $latches lockup latches,\
          [dict size $first_stage] synchronizer first stages"

    scan_write_description $chain_file $description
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
