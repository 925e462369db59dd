# Dense spare groups: each goes to the centre of its unit's cells after global placement, in two rows, and is
# legalized by the detailed placement that follows.

# Group map, the released one unless the settings name another in spare_map
if {![info exists spare_map]} { set spare_map flow/spare_map.tcl }
source $spare_map
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(0.27 * $dbu)}]
set core_y [[$block getCoreArea] yMin]
set row_orient {}
foreach row [$block getRows] { dict set row_orient [[$row getBBox] yMin] [$row getOrient] }

foreach group $spare_groups {
    lassign $group group_name place kind flops
    if {[string is double -strict [lindex $place 0]]} continue

    # Centre of the unit's cells
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set members {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match ${spare_prefix}* $name]} {
            if {[string match ${spare_prefix}${group_name}_* $name]} { lappend members $inst }
            continue
        }
        if {![regexp -- ^$place $name] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count || ![llength $members]} { error "spare_dense: group $group_name finds no cells of $place" }
    set centre_x [expr {round($sum_x / $count)}]
    set row_y [expr {$core_y + round(($sum_y / $count - $core_y) / $row_height) * $row_height}]

    # Two rows from the centre outwards
    set cursor [list $centre_x $centre_x]
    set index 0
    foreach inst $members {
        set side [expr {$index % 2}]
        set y [expr {$row_y + $side * $row_height}]
        set x [lindex $cursor $side]
        $inst setLocation $x $y
        if {[dict exists $row_orient $y]} { $inst setOrient [dict get $row_orient $y] }
        $inst setPlacementStatus PLACED
        lset cursor $side [expr {$x + [[$inst getMaster] getWidth]}]
        incr index
    }
    puts [format "spare_dense: group %s at (%.1f, %.1f), centre of %d cells" $group_name \
        [expr {$centre_x / double($dbu)}] [expr {$row_y / double($dbu)}] $count]
}
