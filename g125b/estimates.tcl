# Clock arrivals of every core_clk register and SRAM pin on placement estimates, in the tree stage's wire model
# (clock nets as M5) and on estimates that follow the extraction rules, for scripts/estimate_compare.py to hold
# against the finished layout's extraction (make G125=1 estimate-compare, or G125B=1).
# Reads IN_DB, writes OUT_DIR/est_m5.txt and OUT_DIR/est_rules.txt ("pin latency_ps" a line).
source flow/corners.tcl
source tools/estimate_hooks.tcl
read_db $::env(IN_DB)
set ::env(LZE_FREE_TEST) 1
read_sdc constraints/lze_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
proc write_arrivals {file} {
    set out [open $file w]
    foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value]} { error "estimates: no arrival at [get_full_name $pin]" }
        puts $out "[get_full_name $pin] $value"
    }
    close $out
}
estimate_parasitics -placement
write_arrivals $::env(OUT_DIR)/est_m5.txt
estimates_from_extraction_rules $platform_dir/rcx_patterns.rules
estimate_parasitics -placement
write_arrivals $::env(OUT_DIR)/est_rules.txt
