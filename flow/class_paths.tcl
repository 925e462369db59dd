# Worst path of each timing class of the 1.25 GHz grade's plan on a finished layout with its extracted
# parasitics, in the functional mode as sign-off holds the test inputs: setup at the slow corner or hold at the
# fast one (CORNERS, one corner a session). Each line gives the path's slack, its ends, the hold cells on its data
# path (instances that hold repair named hold*) with their delay, and the clock reconvergence credit.
# Environment: FINAL_DIR, CORNERS (slow or fast), OUTPUT.

source flow/corners.tcl
if {[llength $corners] != 1} { error "class_paths: load one corner, not $corners" }
set check [expr {$corners eq "slow" ? "max" : "min"}]
read_db $::env(FINAL_DIR)/lze.odb
set ::clock_tree_built 1
read_sdc constraints/lze_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_DIR)/lze.spef

# Class, then the find_timing_paths options that select it
set classes {
    prob_ram {-to [get_pins -hierarchical *u_prob.u_ram.u_macro/wd_in*]}
    bound {-from [get_pins -hierarchical *u_prob.out_probability*/CLK] -to [get_pins -hierarchical *u_rc.bound*/D]}
    out_tready {-from [get_ports out_tready]}
    range_coder {-to [get_pins -hierarchical *u_rc.*/D]}
    sequencer {-to [concat [get_pins -hierarchical *u_seq.*/D] [get_pins -hierarchical *u_raw_ram.u_macro/addr_in*] [get_pins -hierarchical *u_token_queue.*/D]]}
    token_check {-to [get_pins -hierarchical *u_token_check.*/D]}
    raw_tdata {-from [get_ports raw_tdata*]}
    tok_tdata {-from [get_ports tok_tdata*]}
}

set out [open $::env(OUTPUT) w]
puts $out "# worst [expr {$check eq "max" ? "setup" : "hold"}] path of each class, $corners corner, functional mode,\
    core_clk at $core_period ps, from $::env(FINAL_DIR)"
foreach {name options} $classes {
    set paths [eval [list find_timing_paths -path_delay $check -sort_by_slack -group_path_count 1] $options]
    if {![llength $paths]} { error "class_paths: class $name has no timed path" }
    set path [lindex $paths 0]
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
    set text [with_output_to_variable report {
        eval [list report_checks -path_delay $check -group_path_count 1 -format full_clock_expanded -digits 4] $options
    }]
    set cells {}
    set delay 0.0
    set credit 0.0
    set parsed 0
    foreach line [split $report "\n"] {
        if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(hold[0-9]+)/\S+\s+\((\S+)\)} $line -> cell_delay time inst master]} {
            lappend cells "$inst:$master"
            set delay [expr {$delay + $cell_delay}]
        }
        if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> value]} {
            set credit $value
        }
        if {[regexp {slack \((MET|VIOLATED)\)} $line]} { incr parsed }
    }
    if {$parsed != 1} { error "class_paths: class $name's report gave $parsed slack lines" }
    set line [format "class_paths: %-4s %-12s slack %+7.1f ps  credit %5.1f ps  hold cells %d (%.1f ps) %s  %s -> %s" \
        $check $name [expr {1e12 * [$path slack]}] $credit [llength $cells] $delay [join $cells ,] $start $end]
    puts $out $line
    puts $line
}
close $out
