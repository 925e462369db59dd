# ECO 2 stage: the committed ECO file applied to the finished spare layout in metal only. Spares are freed and
# rewired, the changed nets alone lose their wires and are routed again, and no cell is added, moved or resized.

source flow/settings.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
source flow/corners.tcl
source tools/layout_hooks.tcl
source flow/timing_report.tcl
source flow/clock_latency.tcl
set stage_dir $::env(STAGE_DIR)
set start_time [clock seconds]

# Start: the spare layout as finished, fill included
read_def $::env(START_DEF)
set block [ord::get_db_block]
set fillers [concat {*}[lmap name {FILLER FILLERxp5} { lmap vt {R L SL} { string cat $name _ASAP7_75t_ $vt } }]]
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The field as the spare flow left it: combinational spares and ties dont_touch
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ${spare_prefix}* $name] && ![string match DFF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

source flow/constraints.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers

# ECO file
set handle [open $::env(ECO_FILE)]
set operations [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*(#|$)}]
close $handle

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco2: no instance $name" }
    return $inst
}

set touched {}
set taken {}
set new_nets {}
foreach operation $operations {
    switch [lindex $operation 0] {
        take {
            lassign $operation - name master
            set inst [find_inst $name]
            if {![string match ${spare_prefix}* $name] || [[$inst getMaster] getName] ne $master} {
                error "eco2: $name is no spare of type $master"
            }
            if {[dict exists $taken $name]} { error "eco2: spare $name is taken twice" }
            dict set taken $name $master
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    dict set touched [[$iterm getNet] getName] 1
                    $iterm disconnect
                }
            }
        }
        pin {
            lassign $operation - name pin - net_name
            set inst [find_inst $name]
            if {[string match ${spare_prefix}* $name] && ![dict exists $taken $name]} {
                error "eco2: spare $name is wired before it is taken"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco2: $name has no pin $pin" }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                if {![string match eco2_* $net_name]} { error "eco2: no net $net_name in the start layout" }
                set net [odb::dbNet_create $block $net_name]
                dict set new_nets $net_name 1
            }
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            dict set touched $net_name 1
        }
        default { error "eco2: unknown operation: $operation" }
    }
}

# Every taken spare has its inputs connected and drives a load
dict for {name master} $taken {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { error "eco2: pin [$iterm getName] of spare $name is left open" }
        if {[$iterm isOutputSignal] && [llength [[$iterm getNet] getITerms]] < 2} {
            error "eco2: spare $name drives nothing"
        }
    }
}
puts "eco2: [dict size $taken] spares taken, [dict size $new_nets] new nets, [dict size $touched] nets changed"

# The changed nets lose their wires and are routed again
set touched_nets {}
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    lappend touched_nets $net
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -congestion_report_file $stage_dir/congestion.rpt
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1
global_connect

# No cell may change: the base layers stay as they were
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] ||
        [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_cells]} {
    error "eco2: $changed cells differ from the start layout"
}

# Database, DEF, netlist and abstract as the finishing stage writes them
write_db $stage_dir/lze.odb
write_def $stage_dir/lze.def
write_verilog -remove_cells $fillers $stage_dir/lze.v
write_abstract_lef -bloat_occupied_layers $stage_dir/lze.lef
detailed_route -check_only -output_drc $stage_dir/drc_check.rpt
set report [open $stage_dir/drc_check.rpt]
set text [read $report]
close $report
set violations [regexp -all -nocase {violation type} $text]
if {!$violations && [string trim $text] ne ""} { error "eco2: cannot count the markers in drc_check.rpt" }
puts "eco2: router violations $violations"
puts "route: antenna violations [check_antennas]"
foreach supply {VDD VSS} {
    puts "finish: grid $supply connected [check_power_grid -net $supply]"
}
puts "finish: wiring faults [wiring_fault_count]"

# Extracted timing, and the worst paths through the new nets
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/lze.spef
read_spef $stage_dir/lze.spef
write_timing_report $stage_dir/timing.rpt "ECO 2, extracted parasitics"
write_clock_latency $stage_dir/clock_latency.txt {core_clk ring_clk}
report_clock_latency -scenes slow > $stage_dir/clock.rpt
set eco_nets [get_nets eco2_*]
set paths [open $stage_dir/eco2_paths.rpt w]
foreach {delay corner label} {max slow setup min fast hold} {
    with_output_to_variable text {
        report_checks -through $eco_nets -path_delay $delay -scenes $corner -group_path_count 1
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "eco2: no $label path through the new nets"
    }
    puts [format "eco2: worst %s slack through the new nets %.1f ps (%s corner)" $label $slack $corner]
    puts $paths [format "# worst %s slack through the new nets %.1f ps (%s corner)" $label $slack $corner]
}
close $paths
report_checks -through $eco_nets -path_delay max -scenes slow -group_path_count 5 -format end >> $stage_dir/eco2_paths.rpt
report_checks -through $eco_nets -path_delay min -scenes fast -group_path_count 5 -format end >> $stage_dir/eco2_paths.rpt
report_checks -through $eco_nets -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $stage_dir/eco2_paths.rpt
report_checks -through $eco_nets -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 >> $stage_dir/eco2_paths.rpt

# Hand-off constraints of the functional mode, as the finishing stage writes them
unset -nocomplain ::env(LZE_FREE_TEST)
read_sdc constraints/lze_func.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $stage_dir/lze.sdc
puts "eco2: [expr {[clock seconds] - $start_time}] s"
