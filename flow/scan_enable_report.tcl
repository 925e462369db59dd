# Worst paths from scan_en in the shift mode on a finished layout, one corner a session: setup at the slow corner
# or hold at the fast one, into each clock's flops and clock gates.
# Environment: FINAL_DIR, CORNERS (slow or fast), OUTPUT.

source flow/corners.tcl
if {[llength $corners] != 1} { error "scan_enable_report: load one corner, not $corners" }
set check [expr {$corners eq "slow" ? "max" : "min"}]
read_db $::env(FINAL_DIR)/lze.odb
set ::clock_tree_built 1
read_sdc constraints/lze_shift.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_DIR)/lze.spef

set out [open $::env(OUTPUT) w]
puts $out "# scan_en in shift, [expr {$check eq "max" ? "setup" : "hold"}] at the $corners corner, from $::env(FINAL_DIR)"
foreach clock {core_clk ring_clk} {
    set paths [find_timing_paths -path_delay $check -from [get_ports scan_en] -to [get_clocks $clock] \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    # Into ring_clk scan enable is a crossing, bounded for setup and left without a hold check
    if {![llength $paths] && $check eq "min" && $clock eq "ring_clk"} {
        puts $out "scan_en to ring_clk: no hold check, as for every crossing"
        continue
    }
    if {![llength $paths]} { error "scan_enable_report: no timed path from scan_en to $clock" }
    set gates 0
    foreach path $paths {
        if {[string match "ICG*" [get_property [get_cells -of_objects [$path pin]] ref_name]]} { incr gates }
    }
    set worst [lindex $paths 0]
    puts $out [format "scan_en to %s: %d endpoints, %d of them clock gates, worst %+.1f ps at %s" $clock \
        [llength $paths] $gates [get_property $worst slack] [get_full_name [$worst pin]]]
}
close $out
