# Routing: global route, repair on its wires, detailed route

source flow/corners.tcl
source flow/timing_report.tcl
source flow/clock_latency.tcl
set stage_dir $::env(STAGE_DIR)
read_db $::env(CTS_DB)
source flow/constraints.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# Global route
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
write_db $stage_dir/global.odb
estimate_parasitics -global_routing
write_timing_report $stage_dir/timing_global.rpt "global route, before repair"

# Repair on global routes at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
write_db $stage_dir/repaired.odb
estimate_parasitics -global_routing
write_timing_report $stage_dir/timing_repaired.rpt "global route, after repair"
write_clock_latency $stage_dir/clock_latency_global.txt {core_clk ring_clk}

# Detailed routing only from a route without overflow and with timing nearly met
source constraints/lze_period.sdc
set period [expr {double($core_period)}]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    if {$setup < -0.02 * $period || $hold < -10.0} {
        error "route: $corner corner at setup $setup ps and hold $hold ps is too far off for detailed routing"
    }
}

# ASAP7 has no antenna rules, so there is nothing to repair; the count is kept as a check.
puts "route: antenna violations [check_antennas]"

# Detailed route
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1
write_db $stage_dir/lze.odb
write_def $stage_dir/lze.def
detailed_route -check_only -output_drc $stage_dir/drc_check.rpt
set report [open $stage_dir/drc_check.rpt]
set text [read $report]
close $report
set violations [regexp -all -nocase {violation type} $text]
if {!$violations && [string trim $text] ne ""} { error "route: cannot count the markers in drc_check.rpt" }
puts "route: router violations $violations"

# Timing on the extracted routes, after the database is written
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_report $stage_dir/timing_routed.rpt "detailed route, extracted parasitics"
