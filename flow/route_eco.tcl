# Timing ECO on the routed database: repair of the last setup, hold, slew and capacitance misses on extracted
# parasitics, then routing of the nets that changed, in rounds until the targets hold. The grades run this
# stage between routing and finishing; the released flow has none.

source flow/corners.tcl
source flow/timing_report.tcl
source flow/clock_latency.tcl
set stage_dir $::env(STAGE_DIR)
set start_time [clock seconds]
read_db $::env(ROUTE_DB)
source flow/constraints.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

proc extracted_timing {file label} {
    global platform_dir stage_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $stage_dir/extracted.spef
    read_spef $stage_dir/extracted.spef
    write_timing_report $file $label
}
proc violators {} {
    with_output_to_variable text { report_check_types -violators -max_slew -max_capacitance }
    regexp -all {VIOLATED} $text
}
proc met {} {
    if {[violators]} { return 0 }
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        if {1e12 * [sta::worst_slack_scene $scene max] < $::route_eco_setup_floor ||
            1e12 * [sta::worst_slack_scene $scene min] < $::route_eco_hold_floor} {
            return 0
        }
    }
    return 1
}

# Cells and pins as routed, to find the nets that a round changes
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
proc changed_nets {cells} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets $net
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {![dict exists $cells $name] || [dict get $cells $name] ne
                [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

extracted_timing $stage_dir/timing_before.rpt "routed, before the timing ECO, extracted parasitics"
puts "route_eco: before, slew and capacitance violators [violators]"
set rerouted {}
for {set round 1} {$round <= $route_eco_rounds} {incr round} {
    if {[met]} break
    set cells [snapshot]
    repair_design -slew_margin $route_eco_electrical_margin -cap_margin $route_eco_electrical_margin
    repair_timing -setup -setup_margin $route_eco_setup_margin
    repair_hold $route_eco_hold_margin
    detailed_placement
    check_placement -verbose
    # Only the nets whose pins changed or moved lose their wires and are routed again
    set nets [changed_nets $cells]
    foreach net $nets {
        dict set rerouted [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "route_eco: round $round routes [llength $nets] nets again"
    global_route -congestion_report_file $stage_dir/congestion.rpt
    detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1
    extracted_timing $stage_dir/timing_round$round.rpt "timing ECO round $round, extracted parasitics"
    puts "route_eco: round $round, slew and capacitance violators [violators]"
}

write_db $stage_dir/lze.odb
write_def $stage_dir/lze.def
detailed_route -check_only -output_drc $stage_dir/drc_check.rpt
set report [open $stage_dir/drc_check.rpt]
set text [read $report]
close $report
set violations [regexp -all -nocase {violation type} $text]
if {!$violations && [string trim $text] ne ""} { error "route_eco: cannot count the markers in drc_check.rpt" }
puts "route_eco: router violations $violations"
puts "route: antenna violations [check_antennas]"
write_timing_report $stage_dir/timing_routed.rpt "after the timing ECO, extracted parasitics"
puts "route_eco: after, slew and capacitance violators [violators], [dict size $rerouted] nets routed again"
puts "route_eco: [expr {[clock seconds] - $start_time}] s"
