# Placement: scan swap, global placement, scan stitch, repair, detailed placement

source flow/common.tcl
source tools/layout_hooks.tcl
set stage_dir $::env(STAGE_DIR)
read_db $::env(FLOORPLAN_DB)
set ::env(LZE_FREE_TEST) 1
read_sdc constraints/lze_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

source flow/scan_swap.tcl

# Utilization at the start of placement
set block [ord::get_db_block]
proc area_of {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set sum [expr {$sum + [$master getWidth] * [$master getHeight] / double($dbu) ** 2}]
    }
    return $sum
}
set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set cells [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} { set inst } else continue }]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double([$block getDbUnitsPerMicron]) ** 2}]
set start_utilization [expr {[area_of $cells] / ($core_area - [area_of $srams])}]
puts [format "place: utilization at start %.2f%% (%d cells with taps)" [expr {100 * $start_utilization}] [llength $cells]]

set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl
if {$spare_field} { source flow/spare_dense.tcl }

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement
if {$spare_field} {
    foreach inst [$block getInsts] {
        if {[string match ${spare_prefix}* [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
}
improve_placement
check_placement -verbose

estimate_parasitics -placement
source flow/reports.tcl

write_db $stage_dir/lze.odb
write_def $stage_dir/lze.def
