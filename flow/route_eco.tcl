# Timing ECO on the routed database: repair of the last setup, hold, slew and capacitance misses on extracted
# parasitics, with incremental routing, then the same router check and reports as the routing stage.
# The grades run this stage between routing and finishing; the released flow has none.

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
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]

extract_parasitics -for_timing {*}$extract_args
write_timing_report $stage_dir/timing_before.rpt "routed, before the timing ECO, extracted parasitics"
with_output_to_variable before { report_check_types -violators -max_slew -max_capacitance }
puts "route_eco: slew and capacitance violators before [regexp -all {VIOLATED} $before]"

# The SRAM inputs and the scan links that cross clock leaves keep their wider hold margins, as in the flow's
# hold repair (flow/constraints.tcl).
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "name == clk"]
set_clock_uncertainty -hold [expr {10 + $sram_hold_margin}] $sram_clocks
set scan_clocks {}
if {$scan_cross_leaf_hold_margin > 0} {
    set scan_clocks [cross_leaf_scan_clock_pins]
    if {[llength $scan_clocks]} {
        set_clock_uncertainty -hold [expr {10 + $scan_cross_leaf_hold_margin}] [get_pins $scan_clocks]
    }
}
repair_routed_timing -rounds $route_eco_rounds -setup_margin $route_eco_setup_margin \
    -hold_margin $route_eco_hold_margin -extract_args $extract_args \
    -route_args [list -droute_end_iter 64 -verbose 1]
unset_clock_uncertainty -hold $sram_clocks
if {[llength $scan_clocks]} { unset_clock_uncertainty -hold [get_pins $scan_clocks] }
check_placement -verbose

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

extract_parasitics -for_timing {*}$extract_args
write_timing_report $stage_dir/timing_routed.rpt "after the timing ECO, extracted parasitics"
with_output_to_variable after { report_check_types -violators -max_slew -max_capacitance }
puts "route_eco: slew and capacitance violators after [regexp -all {VIOLATED} $after]"
puts "route_eco: [expr {[clock seconds] - $start_time}] s"
