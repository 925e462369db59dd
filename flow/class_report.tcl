# Worst setup path of each timing class of the fast grade's plan, on a finished layout with its extracted
# parasitics, at the slow corner in the functional mode as sign-off holds the test inputs. The period is
# LZE_CORE_PERIOD_NS's, so release 1.1's layouts can be read at the grade's period.

set ::env(CORNERS) slow
source flow/corners.tcl
read_db $::env(FINAL_DIR)/lze.odb
set ::clock_tree_built 1
read_sdc constraints/lze_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_DIR)/lze.spef

# name, then the report_checks options that select the class
set classes {
    prob_ram_write_back {-from [get_pins -hierarchical *u_prob.u_ram.u_macro/rd_out*] -to [get_pins -hierarchical *u_prob.u_ram.u_macro/wd_in*]}
    range_bound {-to [get_pins -hierarchical *u_rc.bound*/D]}
    sequencer {-to [get_pins -hierarchical *u_seq.*/D]}
    packer_record {-to [get_pins -hierarchical {u_packer.record_next*/D}]}
    packer_pending {-to [get_pins -hierarchical {u_packer.pending[*/D}]}
    out_tready {-from [get_ports out_tready]}
    fallback_counter {-to [get_pins -hierarchical u_status.chunks_fallback*/D]}
    raw_tvalid {-from [get_ports raw_tvalid]}
    any {}
}
set out [open $::env(OUTPUT) w]
puts $out "# worst setup path of each class, slow corner, functional mode, core_clk at $core_period ps"
puts $out "# from $::env(FINAL_DIR)/lze.odb and lze.spef"
foreach {name options} $classes {
    set paths [eval [list find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] $options]
    if {![llength $paths]} { error "class_report: class $name has no timed path" }
    set path [lindex $paths 0]
    set line [format "class: %-20s slack %7.1f ps  %s -> %s" $name [expr {1e12 * [$path slack]}] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    puts $out $line
    puts $line
}
close $out
