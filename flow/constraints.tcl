# Functional constraints as the stages read them once the clock tree stands

# Test inputs stay free, so that repair sees the scan enable fan-out and the hold paths of the chains.
set ::env(LZE_FREE_TEST) 1
set ::clock_tree_built 1
read_sdc constraints/lze_func.sdc
# scan_mode is a constant in both sign-off modes (0 in func, 1 in shift), so it starts no timed path
# there. Left free here, its paths into ring_clk would count the tree's latency against the crossing
# bound and hold up routing for a path that never exists.
set_case_analysis 0 [get_ports scan_mode]
# Scan shift times hold from the reset inputs, which the functional mode leaves out, so repair
# works on those paths too.
unset_path_exceptions -hold -from [get_ports {core_rst_n ring_rst_n}]
set_propagated_clock [all_clocks]

# Hold repair at both corners, to the flow's hold margin unless a margin is given
# The SRAM clock pins get a hold uncertainty above the constraints' 10 ps for the repair alone, so that
# their inputs are repaired to the wider margin. Reports and sign-off see the constraints unchanged.
# Two settings, both off in the released flow (flow/settings.tcl), shape where hold delay goes:
# - hold_branch_reach: nets from an input port that lead on to more than this many registers are kept from
#   hold repair, so that the delay goes on the branches whose registers need it and not on a trunk ahead of
#   them all, where it would also delay the registers whose clocks come early.
# - scan_cross_leaf_hold_margin: a scan link whose two flops hang on different clock leaves sees the skew
#   between the leaves, so its capturing flop gets this much more hold margin in the repair.
proc repair_hold {{margin ""}} {
    if {$margin eq ""} { set margin $::hold_margin }
    set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master" *] -filter "name == clk"]
    set_clock_uncertainty -hold [expr {10 + $::sram_hold_margin}] $sram_clocks
    set scan_clocks {}
    if {$::scan_cross_leaf_hold_margin > 0} {
        set scan_clocks [cross_leaf_scan_clock_pins]
        puts "repair_hold: [llength $scan_clocks] scan links cross clock leaves, margin +$::scan_cross_leaf_hold_margin ps"
        if {[llength $scan_clocks]} {
            set_clock_uncertainty -hold [expr {10 + $::scan_cross_leaf_hold_margin}] [get_pins $scan_clocks]
        }
    }
    set kept {}
    if {$::hold_branch_reach > 0} {
        set kept [port_trunk_nets $::hold_branch_reach]
        puts "repair_hold: [llength $kept] trunk nets from input ports kept from hold repair"
        if {[llength $kept]} { set_dont_touch [get_nets $kept] }
    }
    repair_timing -hold -hold_margin $margin
    if {[llength $kept]} { unset_dont_touch [get_nets $kept] }
    unset_clock_uncertainty -hold $sram_clocks
    if {[llength $scan_clocks]} { unset_clock_uncertainty -hold [get_pins $scan_clocks] }
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}

# Registers reached from a net through combinational cells, with a memo of the nets seen
proc net_reach {net} {
    upvar #0 ::reach_memo memo
    set name [$net getName]
    if {[info exists memo($name)]} { return $memo($name) }
    set memo($name) 0
    set reach 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} { incr reach; continue }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { incr reach [net_reach [$out getNet]] }
        }
    }
    set memo($name) $reach
    return $reach
}

# Nets in the fan-out of the timed input ports, up to the registers, that lead to more than reach registers
proc port_trunk_nets {reach} {
    array unset ::reach_memo
    set block [ord::get_db_block]
    set skip {core_clk ring_clk core_rst_n ring_rst_n scan_en scan_mode}
    set trunk {}
    set queue {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $skip || [string match scan_in* [$bterm getName]]} continue
        lappend queue [$bterm getNet]
    }
    array set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[info exists seen([$net getName])] || [net_reach $net] <= $reach} continue
        set seen([$net getName]) 1
        lappend trunk [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [is_register [$iterm getInst]]} continue
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    return $trunk
}

# Register behind a scan input, through buffers and delay cells
proc scan_source {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[is_register $inst]} { return $inst }
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return "" }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# Clock pins of scan flops whose scan input comes from a flop on another clock net
proc cross_leaf_scan_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set source [scan_source [$inst findITerm SI]]
        if {$source eq "" || [$source findITerm CLK] eq "NULL"} continue
        set here [[$inst findITerm CLK] getNet]
        set there [[$source findITerm CLK] getNet]
        if {$here ne $there} { lappend pins "[$inst getName]/CLK" }
    }
    return $pins
}
