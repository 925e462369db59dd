# Enable setup and hold at every clock gate of a finished layout, by kind, at the slow (setup) and fast (hold)
# corners in the functional mode as sign-off holds the test inputs

source flow/corners.tcl
read_db $::env(FINAL_DIR)/lze.odb
set ::clock_tree_built 1
read_sdc constraints/lze_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_DIR)/lze.spef

proc gate_kind {name} {
    if {[string match *u_bank_gate* $name]} { return bank }
    if {[regexp {u_(raw|coded)_clock_gate} $name]} { return sram }
    if {[regexp {u_(out|skid)_gate} $name]} { return skid }
    return unit
}

set out [open $::env(OUTPUT) w]
puts $out "# kind gates worst_setup_ps gate worst_hold_ps gate, enable pin at the gate"
puts $out "# from $::env(FINAL_DIR)/lze.odb and lze.spef"
set worst {}
foreach inst [get_cells -hierarchical *] {
    if {![string match ICG* [get_property $inst ref_name]]} continue
    set name [get_full_name $inst]
    set kind [gate_kind $name]
    set pin [get_pins $name/ENA]
    set setup_path [find_timing_paths -path_delay max -to $pin -scenes slow]
    set hold_path [find_timing_paths -path_delay min -to $pin -scenes fast]
    if {![llength $setup_path] || ![llength $hold_path]} { error "gate_report: no timed enable path at $name" }
    set setup [get_property $setup_path slack]
    set hold [get_property $hold_path slack]
    dict incr count $kind
    if {![dict exists $worst $kind] || $setup < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $setup $name [expr {[dict exists $worst $kind] ? [lindex [dict get $worst $kind] 2] : $hold}] \
            [expr {[dict exists $worst $kind] ? [lindex [dict get $worst $kind] 3] : $name}]]
    }
    if {$hold < [lindex [dict get $worst $kind] 2]} {
        dict set worst $kind [lreplace [dict get $worst $kind] 2 3 $hold $name]
    }
}
foreach kind {unit sram skid bank} {
    if {![dict exists $worst $kind]} continue
    lassign [dict get $worst $kind] setup setup_gate hold hold_gate
    puts $out [format "%s %d %.1f %s %.1f %s" $kind [dict get $count $kind] $setup $setup_gate $hold $hold_gate]
}
close $out
