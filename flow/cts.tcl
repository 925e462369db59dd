# Clock tree: own core_clk trunk and spine, the tool's leaf trees, SRAM clocks on leaf-depth branches

source flow/corners.tcl
source tools/layout_hooks.tcl
source flow/clock_latency.tcl
set stage_dir $::env(STAGE_DIR)
read_db $::env(PLACE_DB)
set ::env(LZE_FREE_TEST) 1
read_sdc constraints/lze_func.sdc
source $platform_dir/setRC.tcl
# The platform prices clock wires at 51 ohm/um, but the trunk and the upper tree levels run on M5 (19 ohm/um).
set_wire_rc -clock -layer M5
set_dont_use $dont_use

set block [ord::get_db_block]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc centre {box} { list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] }

# Clock cells
set clock_buffers [lmap size {4 6f 8 12f 16f 24} { format BUFx%s_ASAP7_75t_%s $size $clock_vt }]
# Each gate drives about 1,500 registers, so it is sized up from the x1 that synthesis keeps.
set clock_gate ICGx4_ASAP7_75t_$clock_vt
set gates [lmap inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { set inst } else continue
}]
foreach gate $gates { replace_cell [$gate getName] $clock_gate }

# SRAM clock pins off the tree until the leaves stand
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set srams [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# Channel between the SRAM tiers
set core [$block getCoreArea]
set core_mid_y [um [expr {([$core yMin] + [$core yMax]) / 2}]]
set channel_low [um [$core yMin]]
set channel_high [um [$core yMax]]
set corner_sram_right [um [$core xMax]]
foreach name [dict keys $srams] {
    set box [[$block findInst $name] getBBox]
    if {[um [$box yMax]] < $core_mid_y} {
        set channel_low [expr {max($channel_low, [um [$box yMax]])}]
        if {[$box xMin] == [$core xMin]} { set corner_sram_right [um [$box xMax]] }
    } else {
        set channel_high [expr {min($channel_high, [um [$box yMin]])}]
    }
}
set channel_mid [expr {($channel_low + $channel_high) / 2}]
puts [format "cts: channel %.2f to %.2f um, west column from %.2f um" $channel_low $channel_high $corner_sram_right]

# Taps, one for each lane pair, beside its writer column on the channel edge of its tier
set taps {}
foreach name [dict keys $srams] {
    if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_lane\.u_coded_ram} $name -> lane]} continue
    lassign [centre [[$block findInst $name] getBBox]] x y
    dict lappend taps [expr {$lane / 2}] [list $lane $x $y]
}
set tap_places {}
dict for {pair rams} [dict map {pair rams} $taps { lsort -integer -index 0 $rams }] {
    set x [expr {[tcl::mathop::+ {*}[lmap ram $rams { lindex $ram 1 }]] / [llength $rams]}]
    set y [expr {[lindex $rams 0 2] < $core_mid_y ? $channel_mid - 3.0 : $channel_mid + 3.0}]
    dict set tap_places $pair [list $x $y]
}

# Clock gates to the middle of their registers, in the channel beside their tier
proc move_to {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
proc load_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre [[$iterm getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
foreach gate $gates {
    lassign [load_centre [[$gate findITerm GCLK] getNet]] x y
    set y [expr {min(max($y, $channel_low + 1.0), $channel_high - 1.5)}]
    move_to $gate $x $y
}

# Trunk buffers and nets
proc add_buffer {name master x y input output} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    move_to $inst $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}
proc add_net {name} { odb::dbNet_create [ord::get_db_block] $name }

# The three trunk and spine buffers each drive about 100 um of wire, and they are SLVT to keep the
# insertion delay under its limit.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set port_net [[$block findBTerm core_clk] getNet]
set sinks [lmap iterm [$port_net getITerms] { set iterm }]
set trunk_net [add_net clock_trunk]
set spine_net [add_net clock_spine]
set taps_net [add_net clock_spine_taps]
set core_x [um [expr {([$core xMin] + [$core xMax]) / 2}]]
set trunk_insts [list \
    [add_buffer clock_root $trunk_buffer [expr {$corner_sram_right + 0.5}] [um [$core yMin]] $port_net $trunk_net] \
    [add_buffer clock_channel $trunk_buffer [expr {$corner_sram_right + 0.5}] $channel_mid $trunk_net $spine_net] \
    [add_buffer clock_spine_centre $trunk_buffer $core_x $channel_mid $spine_net $taps_net]]

# Each tap is a branch of the spine wire to its pair's clock gates and to one buffer for the ungated
# registers around it. That buffer stands level with the clock gates, and a tap buffer of its own
# would cost a whole stage (about 35 ps) of the insertion limit.
set free_nets {}
dict for {pair place} $tap_places {
    set free_net [add_net clock_free_pair$pair]
    lappend trunk_insts [add_buffer clock_free_buffer$pair BUFx12f_ASAP7_75t_$clock_vt {*}$place $taps_net $free_net]
    dict set free_nets $pair $free_net
}

# Sinks to taps: each lane's clock gate to its pair, every other sink to the nearest tap
foreach iterm $sinks {
    set inst [$iterm getInst]
    set is_gate [string match ICG* [[$inst getMaster] getName]]
    if {$is_gate && [regexp {^g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} {
        set pair [expr {$lane / 2}]
    } else {
        lassign [centre [$inst getBBox]] x y
        set best Inf
        dict for {candidate place} $tap_places {
            set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
            if {$distance < $best} { set best $distance; set pair $candidate }
        }
    }
    $iterm disconnect
    $iterm connect [expr {$is_gate ? $taps_net : [dict get $free_nets $pair]}]
}
foreach pair [dict keys $free_nets] {
    set free_net [dict get $free_nets $pair]
    move_to [$block findInst clock_free_buffer$pair] {*}[load_centre $free_net]
}
foreach pair [dict keys $free_nets] {
    puts [format "cts: tap pair %d at %.1f %.1f um, %d ungated registers" $pair \
        {*}[dict get $tap_places $pair] [expr {[llength [[dict get $free_nets $pair] getITerms]] - 1}]]
}
puts "cts: spine drives [expr {[llength [$taps_net getITerms]] - 1}] clock gates and tap buffers"

# Double spacing on trunk and spine
# The kit's width tables allow no double width (M5 takes 0.024 or 0.12 um, M6 and M7 0.032 or 0.16 um),
# and the router drops a rule with a width off the table, spacing and all. The rule therefore doubles
# the spacing alone.
detailed_placement
set trunk_nets [list $port_net $trunk_net $spine_net $taps_net]
create_ndr -name clock_trunk -width *1 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
route_nets_on_layers M5-M7 [lmap net $trunk_nets { get_nets [$net getName] }]
foreach inst $trunk_insts { $inst setPlacementStatus FIRM }

# Leaf trees under the taps, the clock gates and ring_clk
set leaf_nets [lmap net [dict values $free_nets] { $net getName }]
foreach gate $gates { lappend leaf_nets [[[$gate findITerm GCLK] getNet] getName] }
lappend leaf_nets [[[$block findBTerm ring_clk] getNet] getName]
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_$clock_vt \
    -apply_ndr none -max_skew 25 -no_inverters
report_cts -out_file $stage_dir/cts.rpt

# SRAM clocks: each on a buffer of its own, driven from the net above the nearest leaf buffer of its gate's
# tree. The SRAM clock pin takes 25 fF, so its buffer is a size above the leaf buffers.
proc clock_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set below [clock_leaves [[$inst findITerm Y] getNet]]
        if {[llength $below]} {
            lappend leaves {*}$below
        } else {
            lappend leaves [list $inst $net]
        }
    }
    return $leaves
}
dict for {name net_name} $srams {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [centre [$pin getBBox]] x y
    set leaves [clock_leaves [$block findNet $net_name]]
    if {![llength $leaves]} {
        $pin connect [$block findNet $net_name]
        continue
    }
    set best Inf
    foreach leaf $leaves {
        lassign [centre [[lindex $leaf 0] getBBox]] leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance < $best} { set best $distance; lassign $leaf nearest parent }
    }
    set side [expr {$y < $core_mid_y ? 1.0 : -1.0}]
    regsub -all {\W+} [string map {.u_macro ""} $name] _ label
    set net [add_net clock_${label}]
    add_buffer clock_${label}_buffer BUFx16f_ASAP7_75t_$clock_vt $x [expr {$y + $side}] $parent $net
    $pin connect $net
}
detailed_placement

# Branches level: a branch whose registers arrive early on average gets a buffer ahead of its root,
# one round at a time, since the tool balances each listed net only within itself.
proc branch_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend pins {*}[branch_pins [[$inst findITerm Y] getNet]]
        } else {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}
proc mean_arrival {pins clock} {
    set sum 0.0
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene slow -digits 2 [get_pins $pin] }
        regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late
        set sum [expr {$sum + $late}]
    }
    expr {$sum / [llength $pins]}
}
set branches {}
foreach pair [dict keys $free_nets] { dict set branches clock_free_buffer$pair/A [dict get $free_nets $pair] }
foreach gate $gates { dict set branches [$gate getName]/CLK [[$gate findITerm GCLK] getNet] }
# One BUFx4 ahead of a root adds 25 to 33 ps, so a branch gets one while it is over 22 ps early.
set branch_step 22.0
set target {}
for {set round 1} {$round <= 4} {incr round} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set means [dict map {root net} $branches { mean_arrival [branch_pins $net] core_clk }]
    if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $means]] }
    set added 0
    dict for {root mean} $means {
        puts [format "cts: round %d branch %s mean arrival %.1f ps, latest %.1f ps" $round $root $mean $target]
        if {$target - $mean < $branch_step} continue
        regsub -all {\W+} $root _ label
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $root] \
            -buffer_name clock_level_${label}_$round -net_name clock_level_${label}_${round}_net
        incr added
    }
    if {!$added} break
    detailed_placement
}
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} { lappend trunk_insts $inst }
}
# Nets behind the new buffers took over the trunk's rule; they are a few microns long and stay plain.
foreach net [$block getNets] {
    if {[string match clock_level_* [$net getName]]} {
        $net setNonDefaultRule NULL
    }
}
set_dont_touch [lsort -unique [lmap inst $trunk_insts { $inst getName }]]

# Scan chains by clock leaf (off in the released flow, flow/settings.tcl)
if {$scan_order_by_leaf} { source flow/scan_leaf_order.tcl }

# Timing with the tree, port budgets from its mean arrival
source flow/constraints.tcl
estimate_parasitics -placement
write_clock_latency $stage_dir/clock_latency_tree.txt {core_clk ring_clk}
report_clock_latency -scenes slow > $stage_dir/clock.rpt

# Setup and hold repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_clock_latency $stage_dir/clock_latency.txt {core_clk ring_clk}
report_clock_latency -scenes slow >> $stage_dir/clock.rpt
source flow/timing_report.tcl
write_timing_report $stage_dir/timing.rpt "clock tree, placement estimates"

write_db $stage_dir/lze.odb
write_def $stage_dir/lze.def
