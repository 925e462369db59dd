# Placement reports: utilization, density by floorplan region, instance count, timing, thresholds

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report [open $stage_dir/place.rpt w]

# Instance counts and thresholds
set counts [dict create taps 0 srams 0 cells 0 slvt 0 lvt 0 rvt 0 registers 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { dict incr counts srams; continue }
    if {[string match TAPCELL* $name]} { dict incr counts taps; continue }
    if {[string match FILL* $name]} continue
    dict incr counts cells
    if {[string match SDFH* $name]} { dict incr counts registers }
    switch -glob $name {
        *_SL { dict incr counts slvt }
        *_L { dict incr counts lvt }
        *_R { dict incr counts rvt }
    }
}
set cells [dict get $counts cells]
puts $report [format "instances N %d (with scan, without taps, fill and SRAMs), SRAMs %d, taps %d, registers %d" \
    $cells [dict get $counts srams] [dict get $counts taps] [dict get $counts registers]]
puts $report [format "thresholds LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
    [expr {100.0 * [dict get $counts lvt] / $cells}] [expr {100.0 * [dict get $counts rvt] / $cells}] \
    [expr {100.0 * [dict get $counts slvt] / $cells}]]
puts $report [format "utilization at placement start %.2f%%" [expr {100 * $start_utilization}]]

# Density of each floorplan region: cell and tap area over row area
set fd [open $::env(FLOORPLAN_DIR)/macros.json]
set plan [read $fd]
close $fd
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]
set sram_height 84.0
set regions {}
foreach {match kind tier x0 x1} [regexp -all -inline {"kind": "(\w+)",\s*"tier": "(\w+)",\s*"lane": \S+,\s*"x0": ([\d.]+),\s*"x1": ([\d.]+)} $plan] {
    if {$tier eq "north"} {
        lappend regions [list "$tier $kind [format %.1f $x0]" $x0 [expr {$core_uy - $sram_height}] $x1 $core_uy]
    } else {
        lappend regions [list "$tier $kind [format %.1f $x0]" $x0 $core_ly $x1 [expr {$core_ly + $sram_height}]]
    }
}
lappend regions [list "channel" $core_lx [expr {$core_ly + $sram_height}] $core_ux [expr {$core_uy - $sram_height}]]
foreach region $regions {
    lassign $region label x0 y0 x1 y1
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set lx [expr {max([$box xMin] / $dbu, $x0)}]
        set ux [expr {min([$box xMax] / $dbu, $x1)}]
        set ly [expr {max([$box yMin] / $dbu, $y0)}]
        set uy [expr {min([$box yMax] / $dbu, $y1)}]
        if {$ux > $lx && $uy > $ly} { set row_area [expr {$row_area + ($ux - $lx) * ($uy - $ly)}] }
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set cell_area [expr {$cell_area + [$box dx] * [$box dy] / $dbu / $dbu}]
        }
    }
    set density [expr {$row_area > 0 ? 100 * $cell_area / $row_area : 0}]
    puts $report [format "region %-24s rows %8.1f um2 cells %8.1f um2 density %5.1f%%" $label $row_area $cell_area $density]
}

# Timing at the slow corner, ideal clocks
puts $report [format "setup WNS %.1f ps, TNS %.1f ps (slow corner, functional mode, ideal clocks)" [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]

# Congestion, from a trial global route of a copy
set routable [routability_estimate $stage_dir/congestion.rpt]
puts $report "routability estimate: [expr {$routable ? {routes} : {does not route}}], crowded places in congestion.rpt"
close $report
report_design_area
report_checks -path_delay max -group_path_count 3 -format end > $stage_dir/timing.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $stage_dir/timing.rpt
puts [exec cat $stage_dir/place.rpt]
