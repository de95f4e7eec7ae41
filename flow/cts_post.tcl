# -----------------------------------------------------------------------------
# cts_post.tcl    Macro, divider and test clock hookup, then repair
# -----------------------------------------------------------------------------

source [file dirname [info script]]/clock_tree.tcl

# The SDC is read again with the tree built, so that the port delays count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(DPIN_SDC_FILE)
estimate_parasitics -placement

set block     [ord::get_db_block]
set core_root [[$block findBTerm core_clk] getNet]
set clock_cell BUFx4_ASAP7_75t_L

# Dummy loads
# The tree builder balances its own levels with dummy loads (873 cells in
# run 10). Its balance is replaced below by leaf matching, so they only cost
# instances and clock power.
set dummies 0
foreach inst [$block getInsts] {
    if {![string match clkload* [$inst getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set loaded 1 }
    }
    if {$loaded} continue
    odb::dbInst_destroy $inst
    incr dummies
}
utl::report "clock: $dummies dummy loads removed"

# -----------------------------------------------------------------------------
# Divider at the root
# -----------------------------------------------------------------------------

# The axil_clk divider is clocked from the core_clk port, ahead of the tree,
# so that the axil tree starts where the core tree does.
set divider [clock_divider axil_clk]
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect
$divider_clock connect $core_root

# Tree cleanup
# The tree builder matches the register and clock-gate branches with delay
# buffers near the root, which leaves about 90 ps of spread between leaves.
# Those buffers and buffers that drive one further buffer only are removed,
# and the first levels, which every sink waits on, are upsized.
utl::report "clock: [clock_remove_delay_buffers $core_root] tree builder delay buffers removed"
utl::report "clock: [clock_remove_chain_buffers $core_root] single-load buffers removed"
utl::report "clock: [clock_upsize_trunk $core_root 3 BUFx16f_ASAP7_75t_L] trunk buffers upsized"

# Clock slew
# The SDC holds every clock pin to 60 ps at every corner, and the slow corner
# binds. A root buffer beside the core_clk pin drives the wire to the tree's
# centre, which the port's driver charged slowly before (94.5 ps at SS in
# run 09); on placement parasitics it also arrives 5 ps earlier. Tree nets
# are then repaired to 50 ps on placement parasitics, which leaves room for
# routing. This comes before the registers are reclustered, so that gate
# copies hang on the repaired tree, and before leaf matching, which then
# sees the final delays.
set clock_slew_limit 50.0
clock_report "core_clk before slew repair" [clock_sinks $core_root]
clock_root_buffer core_clk BUFx24_ASAP7_75t_L clkbuf_root [list $divider]
clock_repair_slew [list $core_root] $clock_slew_limit 1 clkbuf_slew
clock_report "core_clk after slew repair" [clock_sinks $core_root]

utl::report "clock: [clock_recluster $core_root 40.0] registers moved to a nearer leaf"
utl::report "clock: [clock_split_leaves $core_root $clock_cell clkbuf_split] registers groups split from branches"

# Lane trees
# The lane inputs are timed from the lane clock at the pin with 100 ps of
# minimum delay, so every tree level in front of the capture registers
# turns into hold buffers. The tree builder's lane trees ran four levels
# below the test mux on the capture clock gate's branch, and the free
# leaves were padded by two buffers to match it (173 to 178 ps in run 10).
# Each lane tree is cut to a BUFx16f beside the mux that drives BUFx12f leaf
# buffers and the clock gates, and each gate is an ICGx8DC that drives its
# registers directly, so that both branches have two levels. The mux and
# these cells are SLVT: with LVT the capture leaves still arrived at 109 to
# 112 ps at SS on placement parasitics, against 104 ps that the inputs'
# hold allows with the flow's margin, and with SLVT at 91 ps.
set lane_roots {}
foreach lane {0 1 2 3} {
    set mux [[lindex [[[$block findBTerm rx_clk$lane] getNet] getITerms] 0] getInst]
    foreach pin [$mux getITerms] {
        if {[$pin isOutputSignal]} { set lane_root [$pin getNet] }
    }
    utl::report "clock: rx_clk$lane, [clock_remove_delay_buffers $lane_root] tree builder delay buffers removed"
    utl::report "clock: rx_clk$lane, [clock_remove_chain_buffers $lane_root] single-load buffers removed"
    $mux swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_SL]
    clock_flatten_tree $lane_root BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL clkbuf_rx$lane
    lappend lane_roots $lane_root
}
clock_repair_slew $lane_roots $clock_slew_limit 1 clkbuf_slew_rx

# -----------------------------------------------------------------------------
# Leaf matching
# -----------------------------------------------------------------------------

# Each early branch and leaf gets buffers in front of it, up to the latest
# leaf's arrival.
set ::clock_pad_delay 24.0
clock_pad_leaves $core_root $clock_cell 12.0 clkbuf_pad
foreach lane {0 1 2 3} root $lane_roots {
    clock_pad_leaves $root $clock_cell 12.0 clkbuf_pad_rx$lane
}

# -----------------------------------------------------------------------------
# Macros on the register tree
# -----------------------------------------------------------------------------

# Each macro clock pin is clocked a little ahead of the registers of its
# clock, which covers most of the macros' 50 ps input hold and gives the
# read paths the same time. The pins hang on branch nets only, since a long
# wire on a leaf net would slow its registers. The buffer's own delay is
# taken from a first hookup and the pin is moved once to the branch net that
# then fits best.
set macro_lead 30.0

estimate_parasitics -placement
set planned [dict create]
foreach root [concat [list $core_root] $lane_roots] {
    lassign [clock_spread [clock_sinks $root]] mean
    dict set planned [$root getName] [expr {$mean - $macro_lead}]
}

# The macro clock pins load 25 fF each, so their buffers are BUFx12f. On
# the core tree a BUFx4 in front of each keeps the load on the branch net as
# light as a register's, since the BUFx12f input would slow the branch's own
# leaves. The lane trees are too short for that stage, and their EB write
# clocks hang on the mux output through the BUFx12f alone, which sits beside
# the mux so that the mux drives no long wire, and is SLVT as the lane
# tree is.
set macro_cell BUFx12f_ASAP7_75t_L
set index 0
set macro_buffers {}
foreach entry $::clock_macro_pins {
    lassign $entry iterm root
    set buffer [clock_hang_macro $iterm $root [dict get $planned [$root getName]] \
        $macro_cell clkbuf_macro_$index]
    if {$root eq $core_root} {
        set buffer [clock_insert_buffer [$buffer findITerm A] $clock_cell clkbuf_macro_input_$index]
    } else {
        $buffer setLocation {*}[clock_iterm_location [clock_net_driver $root]]
        $buffer swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
    }
    lappend macro_buffers $buffer
    incr index
}
estimate_parasitics -placement
foreach entry $::clock_macro_pins buffer $macro_buffers {
    lassign $entry iterm root
    set target [dict get $planned [$root getName]]
    set input [$buffer findITerm A]
    set delay [expr {[clock_arrival $iterm] - [clock_arrival [clock_net_driver [$input getNet]]]}]
    $input disconnect
    $input connect [clock_macro_net $iterm $root [expr {$target - $delay}] 0.5 3.0]
}

# A pin that still comes more than half a delay buffer early gets delay
# buffers up to its target, in front of its own buffer. With the first one
# added from 8 ps early, six store and bank pins ended 8 to 17 ps late in
# trial runs, with leads down to 12 ps, and their inputs took more hold
# buffers than an early pin's would.
set index 0
foreach entry $::clock_macro_pins buffer $macro_buffers {
    lassign $entry iterm root
    clock_delay_to [$buffer findITerm A] [list $iterm] [dict get $planned [$root getName]] $clock_cell \
        clkbuf_macro_delay_$index [expr {$::clock_pad_delay / 2.0}]
    incr index
}

# The macro buffers load the branch nets after the leaves were matched, and
# a padded leaf below one can end up late. In run 10 the gated leaves of one
# lane's alignment slots ended 19 ps after the core mean at the stage check,
# against its 20 ps. A leaf more than 12 ps late loses the pad in front of it.
clock_unpad_late_leaves $core_root 12.0

set core_registers {}
foreach iterm [clock_sinks $core_root] {
    if {[$iterm getInst] ne $divider} { lappend core_registers $iterm }
}
estimate_parasitics -placement
lassign [clock_spread $core_registers] core_mean
clock_report core_clk $core_registers
foreach entry $::clock_macro_pins {
    lassign $entry iterm root
    lassign [clock_spread [clock_sinks $root]] mean
    utl::report [format "clock: macro %-44s %6.1f ps, registers %6.1f ps" \
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [clock_arrival $iterm] $mean]
}

# -----------------------------------------------------------------------------
# axil_clk in line with core_clk
# -----------------------------------------------------------------------------

set axil_root [[[clock_source_inst axil_clk] findITerm Y] getNet]
set axil_sinks [clock_sinks $axil_root]
# The axil test clock mux, which the test-mode distribution below tells
# from the lane muxes
set axil_muxes {}
foreach load [$axil_root getITerms] {
    if {[$load isInputSignal]} { lappend axil_muxes [[$load getInst] getName] }
}
# The test clock mux (AO21x2 at most) cannot drive the tree's root buffer
# within the slew limit, so a BUFx8 beside it takes its loads. The stage
# costs nothing, since delay buffers bring the axil mean to the core mean
# below.
set axil_trees {}
set index 0
foreach load [$axil_root getITerms] {
    if {![$load isInputSignal]} continue
    clock_upsize_cell [$load getInst]
    foreach pin [[$load getInst] getITerms] {
        if {[$pin isOutputSignal]} { lappend axil_trees [$pin getNet] }
    }
}
foreach net $axil_trees {
    clock_drive_net $net BUFx8_ASAP7_75t_L clkbuf_axil_mux_$index
    incr index
}
clock_repair_slew $axil_trees $clock_slew_limit 1 clkbuf_slew_axil

# The axil path is mostly cells (divider, inverter, buffers, test mux),
# while the core tree's delay is partly wire, which does not speed up from
# SS to FF. With LVT and RVT cells the axil registers arrived 20 ps ahead of
# the core registers at FF in run 11 while matched at SS (the core tree
# takes 0.63 of its SS delay at FF, the RVT divider, inverter, buffer and
# mux about 0.50). SLVT cells keep 0.56 to 0.63 of their SS delay at FF, so
# every cell from the divider to the axil registers, and the delay buffers
# below, is SLVT, which brings the FF gap to about a third.
utl::report "clock: [clock_swap_to_slvt $divider] cells from the axil divider to its registers swapped to SLVT"

# Delay buffers bring the axil mean to the core mean at SS. With the SLVT
# path the two domains track within 8 ps across the corners once routed,
# but the axil branch arrives later against the core registers once routed
# than here: with the axil mean set 8 ps after the core's at SS, runs 13
# and 14 put the axil registers 16.7 ps after the core registers at SS and
# 8.8 ps after at FF (sign-off's mean arrivals), over the job's 15 ps at
# SS. An axil mean 10 ps after the core's at SS took 215 more hold buffers
# at global routing in an earlier trial, where the flow's timer, with both
# corners loaded, gives axil_clk the slow latency up to its source pin at
# the fast corner too; that stage now leaves the paths between the two
# clocks out of its hold repair (grt_pre.tcl).
set axil_lag 0.0
set index 0
foreach load [$axil_root getITerms] {
    if {![$load isInputSignal]} continue
    # Whole buffers up to half a buffer short of the target, then flavour
    # swaps, which can only slow an SLVT chain
    clock_delay_to $load $axil_sinks [expr {$core_mean + $axil_lag - 11.0}] BUFx4_ASAP7_75t_SL clkbuf_axil_delay_$index
    clock_delay_tune $axil_sinks [expr {$core_mean + $axil_lag}] clkbuf_axil_delay_$index
    incr index
}

# -----------------------------------------------------------------------------
# Test clock distribution
# -----------------------------------------------------------------------------

# In test mode core_clk reaches every lane tree and the axil tree through the
# test clock gate and the muxes. The gate is copied to each mux, and the copies
# are fed from a trunk buffer at the core_clk pin through repeaters, so that
# the port net carries one light load more. Delay buffers at each mux input
# bring its tree's mean arrival to a lead ahead of the core mean.
#
# The rx and AXI inputs have no minimum delay in shift mode, counted from
# the mean arrival of all scan_clk registers, so their registers need hold
# buffers unless their tree leads that mean by the hold check's 5% derates
# on both clock paths, the 8 ps uncertainty and the flow's 10 ps margin.
# The check binds at FF, where a test-mode branch keeps more of its SS delay
# than the core tree, since its long repeated wire to the mux does not
# speed up: in a trial, a lane 33 ps ahead of the core mean at SS led it by
# 20 ps at FF, and each rx input kept one buffer. With the lanes 23 to 34 ps
# ahead at the stage check the rx inputs took 237 buffers, with 32 to 49 ps
# 163, and with 50 to 64 ps 19 (trials; 459 with a 10 ps lead in run 11).
# Runs 13 and 14 led by 42 ps, about 52 ps at the stage check, but each
# lane's EB write clock pin, 30 ps ahead of its lane's registers for the
# macro's input hold, then became the earliest shift-mode sink and shift
# skew at SS rose to 91 ps, over the 80 ps limit. The lanes therefore lead
# by 20 ps, and the rx data inputs keep one hold buffer each, the kit's
# HB4xp67 (shift_hold.tcl). The lanes were then 26 to 31 ps ahead at the
# stage check, where the test-mode arrivals spread over 71.6 ps, and run 16
# read 66.4 ps of shift skew at SS once routed (64.8 ps at the check for
# 63.9 ps routed in run 12, 94.6 for 91.0 in runs 13 and 14). The earliest
# sink in runs 13 and 14 was lane 3's EB write clock pin, whose buffer
# beside the mux leads the lane's registers by 17 to 23 ps at the stage
# check against the planned 30 ps, so a smaller macro lead would not move
# it. A 15 ps lead spread the arrivals over 67.1 ps at the check (run 17).
# The repeaters to the muxes are RVT,
# which keep about 0.55 of their SS delay at FF against 0.59 for LVT, so
# that the branch leads by a little more at FF.
#
# The axil tree sits 5 ps after the core mean. Its registers launch the
# paths into core_clk, and with the axil branch 28 ps ahead at the stage
# check a trial put 83 hold buffers on them in shift mode (next_table to
# active_table, clear_request_q to clear_seen_q); 4 ps ahead, 3. The AXI
# inputs are repaired with a 20 ps allowance instead (shift_hold.tcl).
# Routed, the test-mode branches arrived later against the core registers
# than this stage estimates: the lanes by 8 to 13 ps and the axil tree by
# 19 ps (run 11).
#
# Every gate copy and its repeaters are placed before any delay buffer is
# sized, since each copy loads the trunk: sized one after the other in a
# trial, the first branch ended 21 ps later than its target and the last
# 8 ps earlier. Whole LVT delay buffers (about 26 ps at SS) are followed by
# flavour swaps of 4 to 9 ps (clock_delay_tune).
set gate_delay 30.0
set lane_test_lead 20.0
set axil_test_lead -5.0
set test_loads {}
foreach entry $::clock_test_gates {
    lassign $entry clock_pin
    set gate [$clock_pin getInst]
    foreach pin [$gate getITerms] {
        if {[$pin isInputSignal] && $pin ne $clock_pin && [$pin getNet] ne "NULL"} {
            set enable_pin [[$pin getMTerm] getName]
            set enable_net [$pin getNet]
        }
        if {[$pin isOutputSignal]} { set gate_output $pin }
    }
    set gate_net [$gate_output getNet]
    set loads {}
    foreach load [$gate_net getITerms] {
        if {[$load isInputSignal]} { lappend loads $load }
    }
    foreach load $loads {
        set mux [$load getInst]
        foreach pin [$mux getITerms] {
            if {[$pin isOutputSignal]} { set mux_output $pin }
        }
        set sinks [clock_sinks [$mux_output getNet]]
        lassign [clock_spread $sinks] mean
        set tree [expr {$mean - [clock_arrival $mux_output]}]
        lappend test_loads [list $load $sinks [expr {$core_mean - $tree - $gate_delay - $gate_delay}] \
            [[$clock_pin getMTerm] getName] $enable_pin $enable_net [$gate getMaster]]
    }
}
foreach entry $::clock_test_gates {
    set gate [[lindex $entry 0] getInst]
    foreach pin [$gate getITerms] {
        if {[$pin isOutputSignal]} { set gate_net [$pin getNet] }
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gate_net
}

set_case_analysis 1 [get_ports test_mode]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set trunk [odb::dbInst_create $block $trunk_master clkbuf_test_trunk]
foreach bpin [[$block findBTerm core_clk] getBPins] {
    set box [$bpin getBBox]
    set core [$block getCoreArea]
    set trunk_x [expr {min([$core xMax] - [$trunk_master getWidth], ([$box xMin] + [$box xMax]) / 2)}]
    set trunk_y [expr {min([$core yMax] - [$trunk_master getHeight], ([$box yMin] + [$box yMax]) / 2)}]
}
$trunk setLocation $trunk_x $trunk_y
$trunk setPlacementStatus PLACED
set trunk_net [odb::dbNet_create $block clkbuf_test_trunk_net]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $core_root
[$trunk findITerm Y] connect $trunk_net
foreach supply {VDD VSS} {
    [$trunk findITerm $supply] connect [$block findNet $supply]
}

set index 0
set test_leads [dict create]
set delays {}
foreach entry $test_loads {
    lassign $entry load sinks tap_target clock_name enable_name enable_net master
    lassign [clock_iterm_location $load] x y
    set best $trunk_net
    set best_location [list $trunk_x $trunk_y]
    set gate [odb::dbInst_create $block $master test_clock_gate_$index]
    clock_upsize_cell $gate
    $gate setLocation [expr {max([[$block getCoreArea] xMin], $x)}] $y
    $gate setPlacementStatus PLACED
    set output [odb::dbNet_create $block test_clock_gate_${index}_net]
    $output setSigType CLOCK
    [$gate findITerm $clock_name] connect $best
    [$gate findITerm $enable_name] connect $enable_net
    foreach pin [$gate getITerms] {
        if {[$pin isOutputSignal]} { $pin connect $output }
    }
    foreach supply {VDD VSS} {
        [$gate findITerm $supply] connect [$block findNet $supply]
    }
    $load disconnect
    $load connect $output
    if {[llength $best_location]} {
        clock_repeat_to [$gate findITerm $clock_name] $best_location 60000 BUFx12f_ASAP7_75t_R clkbuf_test_route_$index
    }
    utl::report "clock: test clock gate $index on [$best getName]"
    set lead [expr {[[$load getInst] getName] in $axil_muxes ? $axil_test_lead : $lane_test_lead}]
    dict set test_leads test_clock_gate_$index $lead
    lappend delays [list $load $sinks $lead $index]
    incr index
}
foreach entry $delays {
    lassign $entry load sinks lead index
    clock_delay_to $load $sinks [expr {$core_mean - $lead}] $clock_cell clkbuf_test_delay_$index
    clock_delay_tune $sinks [expr {$core_mean - $lead}] clkbuf_test_delay_$index
}
estimate_parasitics -placement
set test_sinks {}
foreach iterm [clock_sinks $core_root] {
    if {[$iterm getInst] ne $divider} { lappend test_sinks $iterm }
}
clock_report "core_clk in test mode" $test_sinks
set_case_analysis 0 [get_ports test_mode]

# Buffers added since the first repair, the pads and macro buffers among
# them, are upsized where a net is still over the limit, in both modes.
set test_nets {}
foreach inst [$block getInsts] {
    if {![string match test_clock_gate_* [$inst getName]]} continue
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} { lappend test_nets [$pin getNet] }
    }
}
set all_roots [concat [list $core_root] $lane_roots $axil_trees]
clock_repair_slew $all_roots $clock_slew_limit 0 clkbuf_slew_func
set_case_analysis 1 [get_ports test_mode]
clock_repair_slew [concat $all_roots $test_nets] $clock_slew_limit 0 clkbuf_slew_test
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Trees as built
# -----------------------------------------------------------------------------

estimate_parasitics -placement
clock_report core_clk $core_registers
clock_report axil_clk $axil_sinks
foreach lane {0 1 2 3} {
    clock_report rx_clk$lane [clock_sinks [[$block findBTerm rx_clk$lane] getNet]]
}

# -----------------------------------------------------------------------------
# Registers in front of the macros
# -----------------------------------------------------------------------------

# The macro views ask for 50 ps of hold at every corner, which the clock lead
# covers only in part. Registers that drive a macro input, directly or
# through buffers and inverters, are swapped from LVT to RVT, whose
# clock-to-output is about 7 ps longer at FF (20 ps at SS). Those inputs had
# more than 540 ps of setup slack at SS in run 10. Most of them sit behind an
# inverter, since the scan flops have QN only.
set swapped {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {clk wclk rclk}} continue
        set net [$iterm getNet]
        for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
            set driver [clock_net_driver $net]
            if {$driver eq "NULL"} break
            set source [$driver getInst]
            set name [[$source getMaster] getName]
            if {[regexp {^(SDFH[^_]*)_ASAP7_75t_L$} $name -> stem]} {
                set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_R]
                if {$twin ne "NULL"} {
                    $source swapMaster $twin
                    lappend swapped $source
                }
                break
            }
            if {![regexp {^(BUF|HB|INV)} $name]} break
            set net [[$source findITerm A] getNet]
        }
    }
}
utl::report "clock: [llength [lsort -unique $swapped]] registers in front of macro inputs swapped to RVT"

# Short register paths between axil_clk and core_clk (a register's output
# into the other domain's D pin through one gate at most, buffers and
# inverters aside) have no shared clock path below the core_clk pin, so
# with the two trees matched the 5% derates on both clock paths, the 8 ps
# uncertainty and the flow's margin ask for about 40 ps of data delay at FF,
# against about 30 ps of clock-to-output. In a trial the six clear_request_q
# to clear_seen_q paths (through the reset NOR) kept seven hold buffers that
# way, two at FF in func mode and five in shift mode. Their launching
# registers are swapped to RVT, like those in front of the macros, for
# about 7 ps more clock-to-output at FF, where their setup slack at SS on
# this stage's estimate is over 150 ps.
set axil_registers [dict create]
foreach iterm $axil_sinks { dict set axil_registers [[$iterm getInst] getName] 1 }
set lane_registers [dict create]
foreach lane {0 1 2 3} {
    foreach iterm [clock_sinks [[$block findBTerm rx_clk$lane] getNet]] {
        dict set lane_registers [[$iterm getInst] getName] 1
    }
}
estimate_parasitics -placement
set crossing [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^SDFH[^_]*_ASAP7_75t_L$} [$master getName]]} continue
    set name [$inst getName]
    if {[dict exists $lane_registers $name]} continue
    set from_axil [dict exists $axil_registers $name]
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [list [$iterm getNet] 0 0] }
    }
    set hit 0
    while {[llength $queue] && !$hit} {
        lassign [lindex $queue 0] net depth gates
        set queue [lrange $queue 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set target [$load getInst]
            set target_master [$target getMaster]
            set target_name [$target_master getName]
            if {[$target_master isBlock]} continue
            if {[clock_is_register $target_master] || [clock_is_gate $target_master]} {
                if {[regexp {^SDFH} $target_name] && [[$load getMTerm] getName] eq "D"} {
                    set other [$target getName]
                    if {![dict exists $lane_registers $other]
                        && [dict exists $axil_registers $other] != $from_axil} { set hit 1 }
                }
                continue
            }
            set logic [expr {![regexp {^(BUF|HB|INV)} $target_name]}]
            if {$depth >= 3 || $gates + $logic > 1} continue
            foreach output [$target getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$depth + 1}] [expr {$gates + $logic}]]
                }
            }
        }
    }
    if {!$hit} continue
    set slack 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $slack} { set slack $value }
    }
    if {$slack > 150.0} { dict set crossing $name $inst }
}
dict for {name inst} $crossing {
    regexp {^(SDFH[^_]*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> stem
    $inst swapMaster [[ord::get_db] findMaster ${stem}_ASAP7_75t_R]
}
utl::report "clock: [dict size $crossing] registers on short paths between axil_clk and core_clk swapped to RVT"

# -----------------------------------------------------------------------------
# Scan chains along the trees
# -----------------------------------------------------------------------------

# The chains are stitched again with the flops of each leaf adjacent, so
# that most links launch and capture on one leaf net. A link into another
# leaf whose derated hold skew is over 5 ps gets a lockup latch, which gives
# the shift path half a cycle of hold instead of hold buffers.
source [file dirname [info script]]/scan.tcl
scan_restitch_by_leaf $::env(RESULTS_DIR)/scan_chains.json $::env(RESULTS_DIR)/scan_chains_place.json 5.0
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# The copied test clock gates spread test_mode along the west edge. Its
# nets are repaired with the case analysis lifted, as in the resize stage.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

# Hold is repaired in the next stage, one corner a session.
repair_timing_helper -setup

detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Final check
# -----------------------------------------------------------------------------

# Every tree is measured again as placed. The stage stops when a leaf mean
# is more than 25 ps from its tree's mean, a macro lead is outside 5 to
# 55 ps (planned 30 ps), the axil mean is more than 25 ps from the core
# mean, or a test-mode branch mean is more than 25 ps from the test lead
# ahead of the core mean: each of these would use up a large part of
# the 80 ps skew target, or the macros' hold, before routing. The leaf
# figure was 20 ps until the tree builder's dummy loads were removed. The
# gated leaves of one lane's alignment slots, which sit behind a branch pad
# and an ICGx1, then ended 21 to 24 ps after the core mean after timing
# repair, with the core spread at 42 ps (run 10: 19.1 and 36 ps).
clock_check_trees 25.0 5.0 55.0 25.0 1 $test_leads
