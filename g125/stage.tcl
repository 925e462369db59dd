# 1.25 GHz grade: additions to the tree, routing and timing ECO stages, sourced right after flow/constraints.tcl
# by the grade's copies of those stage scripts (make G125=1).

# Hold repair rule
# Hold repair puts its cells at the ends of the short paths. Where a short path and a long one share their last
# nets (the probability row's write data, the output skid behind out_tready), the cells then stand on the long path
# too. Under this rule no hold cell stands on a net whose worst setup slack is under hold_setup_floor: such cells
# are taken out, those nets are kept from hold repair, and what still misses hold gets its delay at the last pin
# of its path that has the setup slack for it, which is on the short branch before the paths meet.
if {[info commands released_repair_hold] eq ""} {
    rename repair_hold released_repair_hold
}

proc setup_slack {pin} {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || [string is double -strict $slack] == 0} { return 1e30 }
    return $slack
}

# Signal nets whose driver, an instance pin or an input port, has a worst setup slack under floor
proc low_setup_nets {floor} {
    set kept {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set pin [get_pins -quiet [$driver getName]]
        } else {
            set pin {}
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { set pin [get_ports -quiet [$bterm getName]] }
            }
        }
        if {$pin ne "" && [setup_slack $pin] < $floor} { lappend kept [$net getName] }
    }
    return $kept
}

# Hold cells that stand on nets under the floor
proc strip_hold_cells {floor} {
    set stripped {}
    foreach inst [get_cells -quiet hold*] {
        set output [get_pins -quiet -of_objects $inst -filter "direction == output"]
        if {$output ne "" && [setup_slack $output] < $floor} {
            lappend stripped [get_full_name $inst]
        }
    }
    if {[llength $stripped]} { remove_buffers [get_cells $stripped] }
    return [llength $stripped]
}

# Delay for the ends that still miss hold, at the last load pin of each end's path with setup slack to spare. A
# buffer before a load pin delays only the paths through that pin, so the end's own pin serves where its setup
# slack is over the floor, as on a scan input.
proc repair_hold_on_branches {margin floor} {
    set added 0
    for {set round 1} {$round <= $::hold_branch_rounds} {incr round} {
        set ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin]
        set loads {}
        set unplaced 0
        foreach end $ends {
            set points [lreverse [get_property $end points]]
            set chosen ""
            foreach point $points {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} continue
                if {[setup_slack $pin] >= $floor} { set chosen [get_full_name $pin]; break }
            }
            if {$chosen eq ""} { incr unplaced; continue }
            if {$chosen ni $loads} { lappend loads $chosen }
        }
        puts "hold_rule: round $round, [llength $ends] ends under $margin ps, [llength $loads] branch pins, $unplaced ends with no pin over $floor ps of setup slack"
        if {![llength $loads]} break
        foreach load $loads {
            insert_buffer -buffer_cell $::hold_branch_cell -load_pins [get_pins $load] -buffer_name hold_branch \
                -net_name hold_branch
            incr added
        }
    }
    return $added
}

proc repair_hold {{margin ""}} {
    if {$margin eq ""} { set margin $::hold_margin }
    set floor $::hold_setup_floor
    set before [llength [get_cells -quiet hold*]]
    set stripped [strip_hold_cells $floor]
    set kept [low_setup_nets $floor]
    if {[llength $kept]} { set_dont_touch [get_nets $kept] }
    released_repair_hold $margin
    if {[llength $kept]} { unset_dont_touch [get_nets $kept] }
    set added [repair_hold_on_branches $::hold_branch_margin $floor]
    puts "hold_rule: $stripped hold cells under $floor ps of setup slack taken out, [llength $kept] nets kept,\
        $added branch cells; hold cells $before -> [llength [get_cells -quiet hold*]]"
}

# Tree stage only: chain ends
# A synchronizer's first stage takes its D from a port or from the other clock's registers, through buffers and
# inverters or through a reset gate. The stitch looks through one buffer or inverter only, so a chain can still
# end on one. Such a chain's last two registers change places.
proc clock_source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set source [$driver findITerm CLK]
        if {$source eq "NULL"} { set source [$driver findITerm A] }
        if {$source eq "NULL"} { return "" }
        set net [$source getNet]
    }
    return ""
}

# Register that drives a net, through buffers and inverters
proc register_behind {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} { return $driver }
        if {![string match BUF* $master] && ![string match INV* $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc first_stage {inst} {
    # The synchronizer modules name their first stages, and some take a reset gate ahead of D
    if {[regexp {(^|\.)(stage1(\[\d+\])?|rst_pipe\[0\])\$} [$inst getName]]} { return 1 }
    set clock [clock_source_port [[$inst findITerm CLK] getNet]]
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master] || [string match DFF* $master]} {
            return [expr {[clock_source_port [[$driver findITerm CLK] getNet]] ne $clock}]
        }
        if {![string match BUF* $master] && ![string match INV* $master]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc end_chains_off_synchronizers {} {
    set block [ord::get_db_block]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {![string match scan_out* [$bterm getName]]} continue
        # Last register of the chain, behind any buffers before the port
        set net [$bterm getNet]
        set port_load $bterm
        set last ""
        for {set depth 0} {$depth < 16 && $last eq ""} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
            if {$driver eq ""} { error "g125: [$bterm getName] has no driver" }
            if {[string match SDFH* [[$driver getMaster] getName]]} {
                set last $driver
            } else {
                set port_load [$driver findITerm A]
                set net [[$driver findITerm A] getNet]
            }
        }
        if {$last eq "" || ![first_stage $last]} continue
        set last_net [[$last findITerm QN] getNet]
        set into_last [[$last findITerm SI] getNet]
        set previous [register_behind $into_last]
        if {$previous eq "" || [first_stage $previous]} { error "g125: chain of [$bterm getName] ends on [$last getName] and cannot turn" }
        # ... -> previous -> last -> port becomes ... -> last -> previous -> port
        set into_previous [[$previous findITerm SI] getNet]
        [$previous findITerm SI] disconnect
        [$last findITerm SI] disconnect
        [$last findITerm SI] connect $into_previous
        [$previous findITerm SI] connect $last_net
        $port_load disconnect
        $port_load connect $into_last
        puts "g125: [$bterm getName] ended on synchronizer stage [$last getName]; it now ends on [$previous getName]"
        incr moved
    }
    return $moved
}

if {[info exists ::env(PLACE_DB)]} {
    puts "g125: [end_chains_off_synchronizers] chains turned at their end"
}

