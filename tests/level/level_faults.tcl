# Bad inputs for release 1.7's leveling (g125b/level.tcl), each of which the stage must refuse:
# - floor: four BUFx2 ahead of one register of a small bank branch, so that its arrival stands far from its branch
#   mean and the floor goes over its limit; the leveling must stop.
# - ports: the packer gate's branch delayed by three BUFx4 after the tree stage, so that the output skid's registers
#   capture late against the port reference; the port check must refuse the result.
# Run by make G125B=1 level-faults, which reads the tree stage's databases. Prints one LEVEL-FAULTS line.
source flow/corners.tcl
source tools/layout_hooks.tcl
source flow/clock_latency.tcl
set out_dir $::env(LEVEL_FAULTS_DIR)
set block ""

proc stage_start {db} {
    read_db $db
    set ::env(LZE_FREE_TEST) 1
    read_sdc constraints/lze_func.sdc
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $::dont_use
    set ::block [ord::get_db_block]
    uplevel #0 source g125b/level.tcl
}

set failures {}
set case $::env(LEVEL_FAULT_CASE)
if {$case eq "floor"} {
    stage_start $::env(BEFORE_LEVEL_DB)
    set gate [$block findInst {g_lane\[3\].u_lane.u_seq.u_bank_gate_rep0.u_cell}]
    if {$gate eq "NULL"} { error "level_faults: no bank gate to take a register from" }
    lassign [level_walk [[$gate findITerm GCLK] getNet]] sinks
    set pin [lindex $sinks 0]
    foreach index {1 2 3 4} {
        set made [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] -buffer_name fault_delay \
            -net_name fault_delay_net]
        set pin [get_full_name $made]/A
    }
    detailed_placement
    puts "level_faults: floor case puts four BUFx2 ahead of [lindex $sinks 0] alone"
    if {[catch {level_branches} message]} {
        puts "level_faults: floor case stopped: $message"
        if {![string match "level: floor * is over *" $message]} { lappend failures "floor case stopped for another reason" }
    } else {
        lappend failures "floor case was not refused"
    }
} elseif {$case eq "ports"} {
    stage_start $::env(CTS_DB)
    source flow/constraints.tcl
    set pin u_packer.u_gate.u_cell/CLK
    foreach index {1 2 3} {
        set made [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin] -buffer_name fault_delay \
            -net_name fault_delay_net]
        set pin [get_full_name $made]/A
    }
    detailed_placement
    source flow/constraints.tcl
    puts "level_faults: ports case delays the packer gate's branch by three BUFx4"
    if {[catch {level_port_check $out_dir} message]} {
        puts "level_faults: ports case stopped: $message"
        if {![string match "*out_tready hold * result refused" $message]} { lappend failures "ports case stopped for another reason" }
    } else {
        lappend failures "ports case was not refused"
    }
} else {
    error "level_faults: give floor or ports"
}
if {[llength $failures]} {
    puts "LEVEL-FAULTS FAIL $case: [join $failures {; }]"
} else {
    puts "LEVEL-FAULTS PASS $case: the bad input was refused"
}
