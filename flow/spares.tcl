# Spare field: groups of spare cells at the places of the spare map, fixed before the logic is placed. Dense
# groups are made here but placed after global placement, at the centre of their unit (flow/spare_dense.tcl).
# Combinational spares and ties are dont_touch, so that repair leaves them alone. Spare flops are not, because
# the tree builder refuses a dont_touch sink; they hang on core_clk with D tied low and QN open.

# Group map, the released one unless the settings name another in spare_map
if {![info exists spare_map]} { set spare_map flow/spare_map.tcl }
source $spare_map
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round(0.054 * $dbu)}]

# Row segments and the spans that taps and end caps already take
set row_segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc span_free {y x0 x1} {
    upvar taken taken
    if {![dict exists $taken $y]} { return 1 }
    foreach span [dict get $taken $y] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 0 }
    }
    return 1
}

# Nearest free, site-aligned place in a row for a cell of this width, searching out from x
proc free_place {segments y x width} {
    upvar site_dbu site_dbu taken taken
    set best ""
    foreach segment $segments {
        lassign $segment row_y x0 x1 orient
        if {$row_y != $y} continue
        set start [expr {$x0 + max(0, round(double($x - $x0) / $site_dbu)) * $site_dbu}]
        for {set step 0} {$step < 400} {incr step} {
            foreach candidate [list [expr {$start + $step * $site_dbu}] [expr {$start - $step * $site_dbu}]] {
                if {$candidate < $x0 || $candidate + $width > $x1} continue
                if {![span_free $y $candidate [expr {$candidate + $width}]]} continue
                set distance [expr {abs($candidate - $x)}]
                if {$best eq "" || $distance < [lindex $best 1]} { set best [list $candidate $distance $orient] }
                break
            }
            if {$best ne "" && [lindex $best 1] <= $step * $site_dbu} break
        }
    }
    return $best
}

proc spare_cell {name master_name} {
    upvar db db block block spare_vt spare_vt
    set master [$db findMaster ${master_name}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    return [odb::dbInst_create $block $master $name]
}

set row_ys [lsort -integer -unique [lmap segment $row_segments { lindex $segment 0 }]]
set core_clock [[$block findBTerm core_clk] getNet]
set spare_cells 0
set spare_area 0.0
set spare_flops 0
foreach group $spare_groups {
    lassign $group group_name place kind flops
    set placed [string is double -strict [lindex $place 0]]
    if {$placed} {
        set x [expr {round([lindex $place 0] * $dbu)}]
        set y [expr {round([lindex $place 1] * $dbu)}]
    }

    # Content of the group
    set masters $spare_plain
    if {$kind eq "dense"} {
        set masters [concat $spare_plain $spare_plain {*}$spare_extras]
    } elseif {[regexp {^plain(\d)$} $kind -> flavour]} {
        set masters [concat $spare_plain [lindex $spare_extras $flavour]]
    } else {
        error "spares: group $group_name has unknown content $kind"
    }
    set masters [concat $spare_ties $masters [lrepeat $flops $spare_flop]]

    # The two rows nearest the group's place; cells alternate between them, each row filled outwards from x
    if {$placed} {
        set rows [lrange [lsort -command [list apply {{y a b} {
            expr {abs($a + 135 - $y) < abs($b + 135 - $y) ? -1 : (abs($a + 135 - $y) > abs($b + 135 - $y) ? 1 : 0)}
        }} $y] $row_ys] 0 1]
        set cursor [dict create [lindex $rows 0] $x [lindex $rows 1] $x]
    }
    set index 0
    set nets [dict create]
    foreach master_name $masters {
        set type [string tolower [regsub {x\d+$} $master_name ""]]
        set inst [spare_cell ${spare_prefix}${group_name}_${type}_$index $master_name]
        set master [$inst getMaster]
        if {$placed} {
            set row_y [lindex $rows [expr {$index % 2}]]
            set site [free_place $row_segments $row_y [dict get $cursor $row_y] [$master getWidth]]
            if {$site eq ""} { error "spares: no room for $master_name of group $group_name" }
            lassign $site site_x distance orient
            $inst setOrient $orient
            $inst setLocation $site_x $row_y
            $inst setPlacementStatus LOCKED
            dict lappend taken $row_y [list $site_x [expr {$site_x + [$master getWidth]}]]
            dict set cursor $row_y [expr {$site_x + [$master getWidth]}]
        }
        incr index
        incr spare_cells
        set area_master $master
        if {$master_name eq $spare_flop} {
            set area_master [$db findMaster [string map {DFFHQN SDFH} $master_name]_ASAP7_75t_$spare_vt]
        }
        set spare_area [expr {$spare_area + [$area_master getWidth] * [$area_master getHeight] / double($dbu) ** 2}]

        # Ties drive the group's inputs; NAND-like inputs sit at 1, the others at 0
        switch -glob $master_name {
            TIEHI* {
                set net [odb::dbNet_create $block ${spare_prefix}${group_name}_high]
                [$inst findITerm H] connect $net
                dict set nets high $net
                $inst setDoNotTouch 1
            }
            TIELO* {
                set net [odb::dbNet_create $block ${spare_prefix}${group_name}_low]
                [$inst findITerm L] connect $net
                dict set nets low $net
                $inst setDoNotTouch 1
            }
            DFFHQN* {
                [$inst findITerm CLK] connect $core_clock
                [$inst findITerm D] connect [dict get $nets low]
                incr spare_flops
            }
            default {
                set level [expr {[string match {NAND*} $master_name] || [string match {AND*} $master_name]
                    || [string match {OAI*} $master_name] ? "high" : "low"}]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect [dict get $nets $level] }
                }
                $inst setDoNotTouch 1
            }
        }
    }
}
foreach net [$block getNets] {
    if {[string match ${spare_prefix}* [$net getName]]} { $net setDoNotTouch 1 }
}
global_connect
puts [format "spares: %d groups, %d cells (%d flops), %.2f um2 with flops at their scan twins' size" \
    [llength $spare_groups] $spare_cells $spare_flops $spare_area]
