# ECO stage: the functional patch on a routed database, placed, clocked, stitched, repaired and rerouted

source flow/settings.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
source flow/corners.tcl
source flow/timing_report.tcl
source flow/clock_latency.tcl
set stage_dir $::env(STAGE_DIR)
set start_time [clock seconds]

# Hold repair margin of the patch on extracted wires, and the least slacks that end the repair rounds
set eco_hold_margin 10
set eco_hold_floor 5
set eco_setup_floor 10

# Slew and capacitance repair keeps this share of the limits in hand, in percent, for the wires that routing
# adds to the new nets
set eco_electrical_margin 20

# New registers that one clock leaf may take
set eco_registers_per_leaf 4

# Start database, as routed and filled by the release flow
read_def $::env(START_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fillers [concat {*}[lmap name {FILLER FILLERxp5} { lmap vt {R L SL} { string cat $name _ASAP7_75t_ $vt } }]]
write_verilog -remove_cells $fillers $stage_dir/start.v

# Placement and masters of the start, to tell later which cells moved or changed
set start_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fillers} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_pins {}
foreach net [$block getNets] { dict set start_pins [$net getName] [llength [$net getITerms]] }

# Timing of the start on its extracted wires, read back as the finishing stage reads them
source flow/constraints.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
proc extracted_timing {file label} {
    global platform_dir stage_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $stage_dir/extracted.spef
    read_spef $stage_dir/extracted.spef
    write_timing_report $file $label
}
extracted_timing $stage_dir/timing_start.rpt "start, extracted parasitics"

# Patch from the netlists
set liberty [lmap group {INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz
    AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib} {
    string cat $lib_dir/asap7sc7p5t_ $group
}]
lappend liberty $lib_dir/$sram_master.lib
puts [exec python3 flow/eco_patch.py --layout $stage_dir/start.v --synthesized $::env(SYNTH_NETLIST) \
    --liberty {*}$liberty --edits $stage_dir/edits.tsv --report $stage_dir/patch.rpt]

# Fill goes, so the new cells find free sites
remove_fillers

# Edits
set added {}
set registers {}
set touched {}
set edits [open $stage_dir/edits.tsv]
while {[gets $edits line] >= 0} {
    set fields [split $line \t]
    set action [lindex $fields 0]
    switch $action {
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        inst {
            lappend added [odb::dbInst_create $block [$db findMaster [lindex $fields 2]] [lindex $fields 1]]
        }
        register {
            lassign $fields - name master kind root
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            lappend added $inst
            dict set registers $inst [list $kind $root]
        }
        connect - reconnect {
            lassign $fields - name pin net_name
            set inst [$block findInst $name]
            set net [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} { error "eco: cannot find $name or $net_name" }
            set iterm [$inst findITerm $pin]
            if {$action eq "reconnect"} { $iterm disconnect }
            $iterm connect $net
            dict set touched $net_name 1
        }
        remove {
            set inst [$block findInst [lindex $fields 1]]
            if {$inst eq "NULL"} { error "eco: cannot find [lindex $fields 1]" }
            odb::dbInst_destroy $inst
        }
        default { error "eco: unknown edit '$action'" }
    }
}
close $edits

# Nets that lost every pin go with their wires
foreach net [$block getNets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
        odb::dbNet_destroy $net
    }
}

# New loads on a start net hang on a buffer of their own, so that the kept paths through that net see one
# more input pin rather than the patch's whole load
set isolated 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $start_pins $name]} continue
    set loads {}
    set new_driver 0
    foreach iterm [$net getITerms] {
        if {[dict exists $start_cells [[$iterm getInst] getName]]} continue
        if {[$iterm isOutputSignal]} {
            set new_driver 1
        } else {
            lappend loads $iterm
        }
    }
    if {$new_driver || ![llength $loads]} continue
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco1_isolate_$isolated]
    set branch [odb::dbNet_create $block eco1_isolated_$isolated]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    lappend added $buffer
    incr isolated
}
puts "eco: $isolated start nets give their new loads through a buffer"

# Each new cell starts at the centre of the placed cells it connects to, and the cells that connect only to
# new cells take the centre of those in a later pass.
set placed {}
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $added {
        if {[dict exists $placed $inst]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
                if {[lsearch -exact $added $neighbour] >= 0 && ![dict exists $placed $neighbour]} continue
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        dict set placed $inst [list $x $y]
    }
}
foreach inst $added {
    if {![dict exists $placed $inst]} { error "eco: no placed neighbour for [$inst getName]" }
    $inst setLocation {*}[dict get $placed $inst]
    $inst setPlacementStatus PLACED
}

# Legalize with every start cell held where it is. A start cell that repair has resized may move.
proc hold_start_cells {status} {
    global start_cells
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $start_cells [$inst getName]]} continue
        set same [expr {[[$inst getMaster] getName] eq [lindex [dict get $start_cells [$inst getName]] 0]}]
        set current [$inst getPlacementStatus]
        if {$status eq "LOCKED" && $same && $current eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        } elseif {$current eq "LOCKED" && ($status eq "PLACED" || !$same)} {
            $inst setPlacementStatus PLACED
        }
    }
}
hold_start_cells LOCKED
detailed_placement
hold_start_cells PLACED

# New registers: each on the nearest leaf of its clock, below the same gate or port
proc clock_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers} { lappend leaves $net }
    }
    return $leaves
}
proc distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] other_x other_y
    expr {abs($x - $other_x) + abs($y - $other_y)}
}

set leaf_load {}
dict for {inst source} $registers {
    lassign $source kind root
    if {$kind eq "gate"} {
        set root_net [[[$block findInst $root] findITerm GCLK] getNet]
    } else {
        set root_net [[$block findBTerm $root] getNet]
    }
    # The nearest register under the same gate or port gives the leaf, and the new register is moved
    # next to it, so that its clock wire is as short as its neighbour's. The neighbour also takes the new
    # register ahead of itself in its scan chain; it may be a new register already stitched. A leaf takes
    # few new registers, since each adds load and delay to every register on it.
    set neighbour ""
    foreach limit [list $eco_registers_per_leaf 1000000] {
        foreach leaf [clock_leaves $root_net] {
            if {[dict exists $leaf_load $leaf] && [dict get $leaf_load $leaf] >= $limit} continue
            foreach iterm [$leaf getITerms] {
                set other [$iterm getInst]
                if {$other eq $inst || [$iterm isOutputSignal]} continue
                if {![string match SDFH* [[$other getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
                if {[dict exists $registers $other] && [[$other findITerm SI] getNet] eq "NULL"} continue
                set span [distance $inst $other]
                if {$neighbour eq "" || $span < $neighbour_span} {
                    set neighbour $other
                    set neighbour_span $span
                    set best $leaf
                }
            }
        }
        if {$neighbour ne ""} break
    }
    if {$neighbour eq ""} { error "eco: no register under the clock source of [$inst getName]" }
    dict incr leaf_load $best
    $inst setLocation {*}[$neighbour getLocation]
    [$inst findITerm CLK] connect $best
    set scan_in [[$neighbour findITerm SI] getNet]
    [$inst findITerm SI] connect $scan_in
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    [$neighbour findITerm SI] disconnect
    [$neighbour findITerm SI] connect [[$inst findITerm QN] getNet]
    puts "eco: [$inst getName] on [$best getName], ahead of [$neighbour getName] in its chain"
}
hold_start_cells LOCKED
detailed_placement
hold_start_cells PLACED

# Supplies of the new cells; a DEF carries no connection rules, so they are given again
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Nets whose pins changed or moved lose their wires; the rest keep theirs.
proc changed_nets {} {
    global start_cells start_pins
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $start_pins $name] || [dict get $start_pins $name] != [llength [$net getITerms]]} {
            dict set nets $net 1
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne
                [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
                dict set nets $net 1
                break
            }
        }
    }
    dict keys $nets
}
proc clear_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
set cleared [changed_nets]
set rerouted_nets {}
foreach net $cleared { dict set rerouted_nets [$net getName] 1 }
clear_wires $cleared

# First route of the patch as it came from synthesis
global_route -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/drc_patched.rpt -droute_end_iter 64 -verbose 1
extracted_timing $stage_dir/timing_patched.rpt "patched and routed, extracted parasitics"

write_db $stage_dir/patched.odb

# Repair on extracted wires, so that the kept paths read as sign-off reads them. Start cells are held
# as they are (no sizing, no moves), and so are the start nets that the patch did not touch, so repair
# works on the new cells and nets alone. Repair takes wires a little worse than extracted, and without
# the held nets its hold repair buffers scan links of the start that meet hold by 12 ps. The hold
# margin is below the flow's, because the scan links of the start sit at about 12 ps and must not be
# touched. A patch that starts far off is not repaired in one call, so setup repair runs twice, and a
# round that ends under either floor, or over a slew or capacitance limit, on the new wires is followed by
# one more.
proc keep_start {keep} {
    global start_cells start_pins
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} { $inst setDoNotTouch $keep }
    }
    set changed {}
    if {$keep} {
        foreach net [changed_nets] { dict set changed [$net getName] 1 }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $start_pins $name] && ![dict exists $changed $name]} { $net setDoNotTouch $keep }
    }
}
proc timing_met {} {
    with_output_to_variable violators { report_check_types -violators -max_slew -max_capacitance }
    if {[regexp -all {VIOLATED} $violators]} { return 0 }
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        if {1e12 * [sta::worst_slack_scene $scene max] < $::eco_setup_floor ||
            1e12 * [sta::worst_slack_scene $scene min] < $::eco_hold_floor} {
            return 0
        }
    }
    return 1
}
for {set round 1} {$round <= 3} {incr round} {
    if {$round > 1 && [timing_met]} break
    keep_start 1
    hold_start_cells LOCKED
    repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    keep_start 0
    hold_start_cells LOCKED
    detailed_placement
    hold_start_cells PLACED
    check_placement -verbose

    set cleared [changed_nets]
    foreach net $cleared { dict set rerouted_nets [$net getName] 1 }
    clear_wires $cleared
    global_route -congestion_report_file $stage_dir/congestion.rpt
    detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1
    extracted_timing $stage_dir/timing_repaired.rpt "patched, repair round $round and routed, extracted parasitics"
}
set rerouted [dict keys $rerouted_nets]

write_db $stage_dir/lze.odb
detailed_route -check_only -output_drc $stage_dir/drc_check.rpt
set report [open $stage_dir/drc_check.rpt]
set text [read $report]
close $report
set violations [regexp -all -nocase {violation type} $text]
if {!$violations && [string trim $text] ne ""} { error "eco: cannot count the markers in drc_check.rpt" }
puts "eco: router violations $violations"
puts "route: antenna violations [check_antennas]"

# What the stage changed
set counts {added 0 removed 0 resized 0 moved 0}
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
        dict incr counts added
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} { dict incr counts resized }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { dict incr counts moved }
}
foreach name [dict keys $start_cells] {
    if {![dict exists $present $name]} { dict incr counts removed }
}
set report [open $stage_dir/eco.rpt w]
foreach name [dict keys $start_cells] {
    if {![dict exists $present $name]} { puts $report "removed $name" }
}
close $report
puts "eco: cells added [dict get $counts added], removed [dict get $counts removed],\
    resized [dict get $counts resized], moved [dict get $counts moved], nets rerouted [llength $rerouted]"
puts "eco: [expr {[clock seconds] - $start_time}] s"
