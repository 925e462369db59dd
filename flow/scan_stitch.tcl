# Scan stitching by location: ring_clk registers on chain 15, core_clk registers on chains 0 to 14

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set band_height [expr {round(10.0 * $dbu)}]

# Registers by domain, with the first stage of each synchronizer marked
# A first stage is a register whose D comes from a port or from a register of the other domain, possibly
# through one inverter or buffer. No chain may end on one, because its output is metastable in capture.
proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return port }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
set domain {}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set domain $inst [clock_port [[$inst findITerm CLK] getNet]]
    }
}
set first_stage {}
dict for {inst clock} $domain {
    set source [driver_of [[$inst findITerm D] getNet]]
    if {$source ne "" && $source ne "port" && ![dict exists $domain $source]} {
        set master [[$source getMaster] getName]
        if {[string match INV* $master] || [string match BUF* $master]} {
            set source [driver_of [[$source findITerm A] getNet]]
        }
    }
    if {$source eq "port" || ($source ne "" && [dict exists $domain $source] && [dict get $domain $source] ne $clock)} {
        dict set first_stage $inst 1
    }
}

# Order along horizontal bands, alternating direction, so that neighbours in a chain are neighbours on the die
proc band_order {insts band_height} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}
set core_registers [band_order [dict keys [dict filter $domain value core_clk]] $band_height]
set ring_registers [band_order [dict keys [dict filter $domain value ring_clk]] $band_height]

set chains {}
set per_chain [expr {int(ceil([llength $core_registers] / double($chain_count - 1)))}]
for {set index 0} {$index < $chain_count - 1} {incr index} {
    lappend chains [lrange $core_registers [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
}
lappend chains $ring_registers

# Stitch
set index 0
foreach chain $chains {
    if {![llength $chain]} { error "scan_stitch: chain $index is empty" }
    # Move a synchronizer stage off the end of the chain
    for {set tail [expr {[llength $chain] - 1}]} {$tail >= 0 && [dict exists $first_stage [lindex $chain $tail]]} {incr tail -1} {}
    if {$tail < 0} { error "scan_stitch: chain $index holds only synchronizer stages" }
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]

    set port [$block findBTerm "scan_in\[$index\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $port connect $previous
    }
    foreach inst $chain {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The scan output was tied low in the RTL, so its old driver goes and the port joins the last QN.
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    while {$old ne "NULL" && [llength [$old getITerms]] <= 1 && ![llength [$old getBTerms]]} {
        set driver [driver_of $old]
        odb::dbNet_destroy $old
        set old NULL
        if {$driver ne "" && $driver ne "port"} {
            set input [$driver findITerm A]
            if {$input ne "NULL"} { set old [$input getNet] }
            odb::dbInst_destroy $driver
        }
    }
    puts "scan_stitch: chain $index has [llength $chain] registers"
    incr index
}
