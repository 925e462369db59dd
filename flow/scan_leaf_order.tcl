# Scan chains reordered by clock leaf, once the clock tree stands
#
# The chains are stitched by location after global placement, before the tree, so consecutive flops often hang
# on different leaves and each such link sees the skew between the two leaves in its hold check. Here each chain
# keeps its flops and its last flop, and the others are grouped by the net on their clock pin: the groups follow
# each other in the order of their mean place in the old chain, and each group keeps its old order. A chain then
# crosses from one leaf to another only between groups.

set block [ord::get_db_block]

# Driver of a scan input through the buffers and inverters that repair put on the link: a flop, a port name,
# or "". Cells passed are collected in the caller's array via.
proc link_source {iterm via_name} {
    upvar $via_name via
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} { return $inst }
        if {![regexp {^(BUF|HB|INV)} $master]} { return "" }
        set via([$inst getName]) 1
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# Flop that drives a scan output's net, through buffers and inverters
proc link_source_of_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver $pin } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} { return $inst }
        if {![regexp {^(BUF|HB|INV)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Chains as lists of flops, from each flop's scan input back to its source
set succ {}
set heads {}
array set via {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set source [link_source [$inst findITerm SI] via]
    if {$source eq ""} { error "scan_leaf_order: the scan input of [$inst getName] comes from no flop or port" }
    if {[string match scan_in* $source]} {
        dict set heads $source $inst
    } else {
        if {[dict exists $succ $source]} { error "scan_leaf_order: [$source getName] feeds two scan inputs" }
        dict set succ $source $inst
    }
}
proc chain_flops {index} {
    set name "scan_in\[$index\]"
    if {![dict exists $::heads $name]} { error "scan_leaf_order: $name reaches no flop" }
    set flops [list [dict get $::heads $name]]
    while {[dict exists $::succ [lindex $flops end]]} {
        lappend flops [dict get $::succ [lindex $flops end]]
        if {[llength $flops] > 100000} { error "scan_leaf_order: chain $index does not end" }
    }
    return $flops
}
set before 0
set after 0
set new_orders {}
for {set index 0} {$index < 16} {incr index} {
    set flops [chain_flops $index]
    set last [lindex $flops end]
    set rest [lrange $flops 0 end-1]
    # Leaf groups, with the mean position of each in the old order
    set groups {}
    set sums {}
    set position 0
    foreach inst $rest {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict lappend groups $leaf $inst
        dict incr sums $leaf $position
        incr position
    }
    set keyed [lmap leaf [dict keys $groups] {
        list [expr {double([dict get $sums $leaf]) / [llength [dict get $groups $leaf]]}] $leaf
    }]
    set order {}
    foreach item [lsort -real -index 0 $keyed] { lappend order {*}[dict get $groups [lindex $item 1]] }
    lappend order $last
    if {[llength $order] != [llength $flops]} { error "scan_leaf_order: chain $index lost flops" }
    # Crossings before and after
    foreach list [list $flops $order] var {before after} {
        set leaf ""
        foreach inst $list {
            set here [[[$inst findITerm CLK] getNet] getName]
            if {$leaf ne "" && $here ne $leaf} { incr $var }
            set leaf $here
        }
    }
    # Stitch in the new order: the first flop takes the net that fed the old first one (the port's path), each
    # other flop its source's own net; the scan output stays on the same last flop.
    set port_net [[[lindex $flops 0] findITerm SI] getNet]
    set previous ""
    foreach inst $order {
        set pin [$inst findITerm SI]
        $pin disconnect
        if {$previous eq ""} {
            $pin connect $port_net
        } else {
            $pin connect [[$previous findITerm QN] getNet]
        }
        set previous $inst
    }
    dict set new_orders $index $order
}
# Buffers and inverters of the old links that now drive nothing go, with their nets
set removed 0
for {set pass 0} {$pass < 32} {incr pass} {
    set gone 0
    foreach name [array names via] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { unset via($name); continue }
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} { odb::dbNet_destroy $out }
        unset via($name)
        incr gone
    }
    incr removed $gone
    if {!$gone} break
}

# Each chain traced again from its port must be the new order, with every scan flop on a chain
set succ {}
set heads {}
array set seen_via {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set source [link_source [$inst findITerm SI] seen_via]
    if {$source eq ""} { error "scan_leaf_order: the scan input of [$inst getName] is left without a source" }
    if {[string match scan_in* $source]} {
        dict set heads $source $inst
    } else {
        if {[dict exists $succ $source]} { error "scan_leaf_order: [$source getName] feeds two scan inputs" }
        dict set succ $source $inst
    }
}
set total 0
dict for {index order} $new_orders {
    set traced [chain_flops $index]
    if {$traced ne $order} { error "scan_leaf_order: chain $index does not trace as stitched" }
    set out [[$block findBTerm "scan_out\[$index\]"] getNet]
    if {[link_source_of_port $out] ne [lindex $order end]} { error "scan_leaf_order: chain $index does not end on its scan_out" }
    incr total [llength $traced]
}
set scan_flops [llength [lmap inst [$block getInsts] { if {[string match SDF* [[$inst getMaster] getName]]} { set inst } else continue }]]
if {$total != $scan_flops} { error "scan_leaf_order: $total flops on the chains, $scan_flops scan flops" }
puts "scan_leaf_order: links between two clock leaves $before before, $after after; $removed link cells removed; $total flops on 16 chains traced again"
