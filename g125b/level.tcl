# Release 1.7 (make G125B=1): leveling of every clock branch to one target, sourced by the tree stage in place of
# release 1.6's three leveling loops (g125b/cts.patch), once the spine, the tool's trees and the SRAM branches stand.
# The plan's section "Lane tree leveling at 1.25 GHz" gives the reasons; design review cases L1 to L3.
#
# A root is a pin where delay can go ahead of a branch: a tap buffer's input (the ungated registers of a lane pair),
# a unit or lane gate's clock input, a gate group buffer's input (the SRAM and bank gates of a lane pair, or the
# remaining gates), and the clock input of each gate under a group (bank, SRAM and skid gates). A branch's sinks are
# the register and SRAM clock pins under its root, down through buffers to the next gate.
#
# 1. With no step anywhere the stage measures every branch's mean arrival at the slow corner on placement
#    estimates. The floor is the spread of the sinks about their own branch means, which no step at a root moves;
#    the stage stops if it is over level_floor_limit. A branch whose mean is over the others by more than
#    level_outlier gets its gate and tree placed again (level_rebuild) before the target is taken.
# 2. The target is the latest branch mean that no step can bring down, since a step only adds delay.
# 3. Roots on the spine first, then the gates under the groups: each root tries no step, a BUFx2, a BUFx4 and both,
#    each measured after a detailed placement in which every other cell stays where it is, and keeps the option with
#    the smallest error against the target among those that end no more than level_tolerance late; a group root is
#    judged by its latest gate branch, which its gates' own steps cannot bring down. A root within level_tolerance
#    either way is accepted; one that is not takes another round from where it stands, up to level_rounds a level,
#    and both levels take a second pass.

source tools/estimate_hooks.tcl

set level_tolerance 8.0
set level_floor_limit 42.0
set level_outlier 10.0
set level_rounds 3
set level_cells [dict create BUFx2 BUFx2_ASAP7_75t_L BUFx4 BUFx4_ASAP7_75t_L]
set level_options {none BUFx2 BUFx4 both}

proc level_is_buffer {inst} { string match BUF* [[$inst getMaster] getName] }
proc level_is_gate {inst} { string match ICG* [[$inst getMaster] getName] }

# Sink pins and gates under a net, down through buffers
proc level_walk {net} {
    set sinks {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[level_is_buffer $inst]} {
            lassign [level_walk [[$inst findITerm Y] getNet]] below_sinks below_gates
            lappend sinks {*}$below_sinks
            lappend gates {*}$below_gates
        } elseif {[level_is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend gates $inst
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    list $sinks $gates
}

proc level_kind {inst} {
    set name [$inst getName]
    if {[string match clock_free_buffer* $name]} { return tap }
    if {[string match clock_*_buffer $name]} { return group }
    if {[string match *u_bank_gate* $name]} { return bank }
    set gclk [[$inst findITerm GCLK] getNet]
    foreach iterm [$gclk getITerms] {
        if {[$iterm isOutputSignal]} continue
        set below [$iterm getInst]
        if {[level_is_buffer $below]} {
            foreach deeper [[[$below findITerm Y] getNet] getITerms] {
                if {![$deeper isOutputSignal] && [[[$deeper getInst] getMaster] isBlock]} { return sram }
            }
        }
    }
    if {[regexp {^g_lane\\?\[\d+\\?\]\.} $name]} { return lane }
    return unit
}

# Roots: ::level_root(NAME,...) with the root's instance, step pin, kind, level, sink pins and child roots
proc level_roots {} {
    array unset ::level_root
    set ::level_names {}
    set block [ord::get_db_block]
    set spine [$block findNet clock_spine_taps]
    if {$spine eq "NULL"} { error "level: no net clock_spine_taps" }
    foreach iterm [$spine getITerms] {
        if {[$iterm isOutputSignal]} continue
        level_add_root [$iterm getInst] 1
    }
}

proc level_add_root {inst level} {
    set name [$inst getName]
    set kind [level_kind $inst]
    set out [expr {[level_is_gate $inst] ? [[$inst findITerm GCLK] getNet] : [[$inst findITerm Y] getNet]}]
    set in_pin [expr {[level_is_gate $inst] ? "CLK" : "A"}]
    lassign [level_walk $out] sinks gates
    set children {}
    foreach gate $gates {
        lappend children [$gate getName]
        level_add_root $gate [expr {$level + 1}]
    }
    lappend ::level_names $name
    set ::level_root($name,kind) $kind
    set ::level_root($name,level) $level
    set ::level_root($name,pin) "$name/$in_pin"
    set ::level_root($name,sinks) $sinks
    set ::level_root($name,objects) [expr {[llength $sinks] ? [get_pins $sinks] : {}}]
    set ::level_root($name,children) $children
    set ::level_root($name,steps) {}
}

# The extraction rules for the leveling's estimates, and the tree stage's wire model back for the rest
proc level_rules {} { estimates_from_extraction_rules $::platform_dir/rcx_patterns.rules }
proc level_stage_model {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc level_time {} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

proc level_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} { error "level: no arrival at [get_full_name $pin]" }
    return $value
}

proc level_mean {name} {
    set objects $::level_root($name,objects)
    if {![llength $objects]} { return "" }
    set sum 0.0
    foreach pin $objects { set sum [expr {$sum + [level_arrival $pin]}] }
    expr {$sum / [llength $objects]}
}

# A root's value: its own sinks' mean if it has sinks and no gates below, otherwise the latest branch below it
proc level_value {name} {
    set values {}
    set own [level_mean $name]
    if {$own ne ""} { lappend values $own }
    foreach child $::level_root($name,children) { lappend values [level_value $child] }
    if {![llength $values]} { error "level: root $name has no sinks" }
    tcl::mathfunc::max {*}$values
}

# Every register and SRAM clock pin with its arrival, for the floor and the figures
proc level_sink_arrivals {} {
    set found {}
    foreach name $::level_names {
        foreach pin $::level_root($name,objects) { lappend found [list [get_full_name $pin] [level_arrival $pin] $name] }
    }
    return $found
}

# Placement of new cells: the clock tree's cells (the tool's buffers, the stage's own clock_* buffers, earlier
# steps' buffers included, and the gates) are locked around the detailed placement, so that no branch but those
# with new cells moves; logic cells and registers may give way a few sites, so that a new buffer stands by its
# root. Locking every other cell put a tenth of the drop's buffers over 20 um away in the crowded channel.
proc level_place {names} {
    set free [dict create]
    foreach name $names { dict set free $name 1 }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free [$inst getName]]} continue
        set name [$inst getName]
        if {[string match clock_* $name] || [string match clkbuf_* $name] || [level_is_gate $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Steps at a root: option none, BUFx2, BUFx4 or both (BUFx2 then BUFx4), ahead of the root's pin
proc level_step {name option tag} {
    set added {}
    if {$option eq "none"} { return $added }
    regsub -all {\W+} $name _ label
    set cells [expr {$option eq "both" ? {BUFx4 BUFx2} : [list $option]}]
    set pin $::level_root($name,pin)
    # The buffer stands by the root's cell, so that the net above keeps its shape and the step is the cell's delay
    set location [[[ord::get_db_block] findInst $name] getLocation]
    foreach cell $cells {
        set buffer clock_level_${label}_${tag}_$cell
        # insert_buffer gives the names a number of its own and returns the new instance
        set made [insert_buffer -buffer_cell [dict get $::level_cells $cell] -load_pins [get_pins $pin] \
            -buffer_name $buffer -net_name ${buffer}_net]
        if {$made eq ""} { error "level: insert_buffer made no $buffer" }
        set buffer [get_full_name $made]
        set inst [[ord::get_db_block] findInst $buffer]
        if {$inst eq "NULL"} { error "level: no instance $buffer after insert_buffer" }
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        lappend added $buffer
        set pin $buffer/A
    }
    return $added
}

# Takes a step's buffers out again: each buffer's loads go back to its input net
proc level_unstep {buffers} {
    set block [ord::get_db_block]
    foreach name [lreverse $buffers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "level: no buffer $name to take out" }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        set loads [lmap iterm [$output getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        odb::dbInst_destroy $inst
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbNet_destroy $output
    }
}

proc level_option_delay {option} { expr {$option eq "none" ? "" : $option} }

# One round over the roots of a level that are not yet within the tolerance
proc level_round {level round target} {
    set roots {}
    foreach name $::level_names {
        if {$::level_root($name,level) != $level} continue
        set error [expr {[level_value $name] - $target}]
        if {abs($error) <= $::level_tolerance} continue
        lappend roots $name
        set ::level_trial($name,none) $error
    }
    if {![llength $roots]} { return 0 }
    foreach option [lrange $::level_options 1 end] {
        set added {}
        foreach name $roots { lappend added {*}[level_step $name $option t$round] }
        level_place $added
        level_time
        foreach name $roots { set ::level_trial($name,$option) [expr {[level_value $name] - $target}] }
        level_unstep $added
    }
    level_time
    set stepped 0
    set added {}
    foreach name $roots {
        # An option that ends over the tolerance late is never kept: a later round can add delay but take none away
        set best none
        foreach option $::level_options {
            set error $::level_trial($name,$option)
            if {$error > $::level_tolerance} continue
            if {abs($error) < abs($::level_trial($name,$best))} { set best $option }
        }
        puts [format "level: level %d round %d %s %s: none %+.1f, BUFx2 %+.1f, BUFx4 %+.1f, both %+.1f ps; chosen %s" \
            $level $round $::level_root($name,kind) $name {*}[lmap option $::level_options { set ::level_trial($name,$option) }] $best]
        if {$best ne "none"} {
            lappend added {*}[level_step $name $best r$round]
            lappend ::level_root($name,steps) $best
            incr stepped
        }
    }
    level_place $added
    level_time
    return $stepped
}

proc level_report {label target} {
    set arrivals [level_sink_arrivals]
    set sorted [lsort -real -index 1 $arrivals]
    lassign [lindex $sorted 0] first_pin first first_root
    lassign [lindex $sorted end] last_pin last last_root
    puts [format "level: %s: %d sinks, earliest %.1f ps (%s), latest %.1f ps (%s), spread %.1f ps on placement estimates" \
        $label [llength $arrivals] $first $first_pin $last $last_pin [expr {$last - $first}]]
    foreach name $::level_names {
        set mean [level_mean $name]
        if {$mean eq ""} continue
        puts [format "level: %s: %s %s mean %.1f ps (%+.1f), %d sinks, steps {%s}" $label $::level_root($name,kind) $name \
            $mean [expr {$mean - $target}] [llength $::level_root($name,objects)] [join [level_path_steps $name] " "]]
    }
}

# The report once more later in the stage, on the rules' estimates, with the stage's wire model back after it
proc level_tree_report {label target} {
    level_rules
    level_time
    level_report $label $target
    level_stage_model
    estimate_parasitics -placement
}

# Steps on the way from the spine to a root
proc level_path_steps {name} {
    set steps $::level_root($name,steps)
    foreach other $::level_names {
        if {$name in $::level_root($other,children)} { set steps [concat [level_path_steps $other] $steps] }
    }
    return $steps
}

# Late gated branches: a gate under a group whose branch mean is over the 90th percentile of the gated branches by
# more than level_outlier has its registers far from the channel, where the gate stands, behind two levels of the
# tool's buffers from an x1 gate. Its part of the tree is rebuilt: the buffers under the gate go, the gate, an x4
# where it stands, drives the long wire, and one BUFx12f at the registers' centre drives them, so that their clock
# pins keep a short slew (with the gate driving them itself they were at 102 ps at TT on sign-off's clock check,
# against 60 ps). Only branches of up to level_rebuild_most registers are rebuilt so.
set level_rebuild_gate ICGx4_ASAP7_75t_$clock_vt
set level_rebuild_buffer BUFx12f_ASAP7_75t_$clock_vt
set level_rebuild_most 24
proc level_rebuild {} {
    set block [ord::get_db_block]
    set rebuilt {}
    set rebuilt_cells {}
    set gated {}
    foreach name $::level_names {
        if {$::level_root($name,level) == 2 && [llength $::level_root($name,objects)]} {
            dict set gated $name [level_mean $name]
        }
    }
    set sorted [lsort -real [dict values $gated]]
    set percentile [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
    puts [format "level: 90th percentile of %d gated branch means %.1f ps, rebuild over %.1f ps" [llength $sorted] \
        $percentile [expr {$percentile + $::level_outlier}]]
    dict for {child mean} $gated {
        if {$mean - $percentile <= $::level_outlier} continue
        if {[llength $::level_root($child,objects)] > $::level_rebuild_most} {
            puts [format "level: %s %s at %.1f ps has %d registers, over %d for a rebuild" $::level_root($child,kind) \
                $child $mean [llength $::level_root($child,objects)] $::level_rebuild_most]
            continue
        }
        set gate [$block findInst $child]
        set gclk [[$gate findITerm GCLK] getNet]
        set buffers {}
        set pending [list $gclk]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[level_is_buffer $inst]} {
                    lappend buffers $inst
                    lappend pending [[$inst findITerm Y] getNet]
                }
            }
        }
        set sinks {}
        foreach inst $buffers {
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {![$iterm isOutputSignal] && ![level_is_buffer [$iterm getInst]]} { lappend sinks $iterm }
            }
        }
        foreach iterm [$gclk getITerms] {
            if {![$iterm isOutputSignal] && ![level_is_buffer [$iterm getInst]]} { lappend sinks $iterm }
        }
        foreach inst $buffers {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
        # One buffer at the registers' centre drives them, and the gate drives the long wire to it
        regsub -all {\W+} $child _ label
        set leaf_net [odb::dbNet_create $block clock_level_${label}_leaf_net]
        set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $::level_rebuild_buffer] clock_level_${label}_leaf]
        set xs {}
        set ys {}
        foreach iterm $sinks {
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $leaf_net
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        $leaf setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $leaf setPlacementStatus PLACED
        [$leaf findITerm A] connect $gclk
        [$leaf findITerm Y] connect $leaf_net
        replace_cell $child $::level_rebuild_gate
        lappend rebuilt_cells $child [$leaf getName]
        puts [format "level: rebuilt %s %s: mean %.1f ps against the percentile %.1f ps, %d buffers taken out, %d registers on the gate" \
            $::level_root($child,kind) $child $mean $percentile [llength $buffers] [llength $sinks]]
        lappend rebuilt $child
    }
    if {[llength $rebuilt]} {
        level_place $rebuilt_cells
        level_time
        foreach child $rebuilt {
            puts [format "level: rebuilt %s now %.1f ps" $child [level_mean $child]]
        }
    }
    return [llength $rebuilt]
}

proc level_branches {} {
    # The estimates follow the extraction rules while the stage levels. On release 1.6's finished base they gave every
    # register's clock arrival 16.0 ps over extraction with a deviation of 1.4 ps, where the tree stage's wire model
    # (M5 for clock nets) was 26.3 ps over it with a deviation of 3.5 ps, 17 to 37 ps by branch.
    level_rules
    level_roots
    level_time
    level_rebuild
    # Floor: each sink's offset from its own branch mean
    set offsets {}
    set means {}
    foreach name $::level_names {
        set mean [level_mean $name]
        if {$mean eq ""} continue
        dict set means $name $mean
        foreach pin $::level_root($name,objects) { lappend offsets [expr {[level_arrival $pin] - $mean}] }
    }
    set floor [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
    puts [format "level: floor %.1f ps over %d sinks in %d branches (limit %.1f ps)" $floor [llength $offsets] \
        [dict size $means] $::level_floor_limit]
    if {$floor > $::level_floor_limit} { error "level: floor $floor ps is over $::level_floor_limit ps" }
    set ranked [lsort -real -decreasing -stride 2 -index 1 $means]
    foreach {name mean} [lrange $ranked 0 9] {
        puts [format "level: latest branches with no step: %s %s %.1f ps" $::level_root($name,kind) $name $mean]
    }
    set target [lindex $ranked 1]
    puts [format "level: target %.1f ps, the mean of %s %s with no step" $target $::level_root([lindex $ranked 0],kind) \
        [lindex $ranked 0]]
    level_report before $target
    # Two passes over both levels: the second takes up what the steps of the first moved once they stood together
    set round 0
    foreach pass {1 2} {
        foreach level {1 2} {
            for {set count 1} {$count <= $::level_rounds} {incr count} {
                if {![level_round $level [incr round] $target]} break
            }
        }
    }
    level_report after $target
    set missed 0
    foreach name $::level_names {
        set mean [level_mean $name]
        if {$mean eq ""} continue
        if {abs($mean - $target) > $::level_tolerance} {
            puts [format "level: %s %s ends %+.1f ps from the target" $::level_root($name,kind) $name [expr {$mean - $target}]]
            incr missed
        }
    }
    puts "level: $missed branches outside $::level_tolerance ps of the target"
    # The rest of the stage keeps the tree stage's wire model
    level_stage_model
    return $target
}

# L3: the ports against the reference register of the new arrivals. Sign-off times the port budgets from the
# register nearest the mean clock arrival at each corner, which the constraints find again once the tree stands.
# The stage's constraints leave scan_en free, so its port hold paths hold those of both modes. A result that leaves
# out_tready's hold at the fast corner under level_port_hold is refused.
set level_port_hold 5.0
proc level_port_check {stage_dir} {
    level_rules
    level_time
    foreach corner {slow fast} {
        puts [format "level: core_clk mean arrival at %s %.1f ps, midway between early and late" $corner \
            [mean_clock_arrival core_clk $corner]]
    }
    set reference [lindex [at_mean_arrival core_clk] end]
    set name [get_full_name $reference]
    foreach corner {slow fast} {
        with_output_to_variable text { report_arrival -scene $corner -digits 2 $reference }
        if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "level: no arrival at $name" }
        puts [format "level: reference register %s at %s %.1f ps midway between early and late (late %.1f ps)" $name \
            $corner [expr {($early + $late) / 2}] $late]
    }
    set worst {}
    foreach {label ports} {out_tready out_tready raw_tdata raw_tdata* tok_tdata tok_tdata*} {
        set paths [find_timing_paths -path_delay min -from [get_ports $ports] -scene fast -group_path_count 1]
        if {![llength $paths]} { error "level: no hold path from $label" }
        set slack [get_property [lindex $paths 0] slack]
        if {![string is double -strict $slack]} { error "level: no hold slack from $label" }
        puts [format "level: port hold at fast %s %+.1f ps to %s" $label $slack \
            [get_full_name [get_property [lindex $paths 0] endpoint]]]
        dict set worst $label $slack
    }
    level_stage_model
    estimate_parasitics -placement
    if {[dict get $worst out_tready] < $::level_port_hold} {
        write_db $stage_dir/lze_refused.odb
        error [format "level: out_tready hold %+.1f ps at the fast corner is under %.1f ps; result refused" \
            [dict get $worst out_tready] $::level_port_hold]
    }
}
