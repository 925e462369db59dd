# Scan flop swap: every DFFHQN becomes its SDFH twin, with SE on scan_en and SI on the chain's input

set block [ord::get_db_block]
set db [ord::get_db]

# Clock domain of a register, by tracing its clock net back through gates and buffers to a port
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set source [$driver findITerm CLK]
        if {$source eq "NULL"} { set source [$driver findITerm A] }
        if {$source eq "NULL"} { return "" }
        set net [$source getNet]
    }
    return ""
}

set scan_enable [[$block findBTerm scan_en] getNet]
set chain_inputs [dict create core_clk [[$block findBTerm {scan_in[0]}] getNet] \
    ring_clk [[$block findBTerm {scan_in[15]}] getNet]]

set swapped 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    if {[string match ${spare_prefix}* $name]} {
        incr spare_flops
        continue
    }
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set domain [clock_port [dict get $nets CLK]]
    if {![dict exists $chain_inputs $domain]} {
        error "scan_swap: register $name has clock source '$domain'"
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect [dict get $chain_inputs $domain]
    incr swapped
}
global_connect
set left [expr {[llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]] - $spare_flops}]
if {$spare_flops} {
    puts "scan_swap: $swapped registers swapped, $spare_flops spare flops skipped, $left plain flops left"
} else {
    puts "scan_swap: $swapped registers swapped, $left plain flops left"
}
if {$left} { error "scan_swap: $left flops have no scan twin" }
