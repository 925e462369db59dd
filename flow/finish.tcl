# Finish: fill, final database, DEF and netlist, then extracted timing and the clock report

source flow/corners.tcl
source tools/layout_hooks.tcl
source flow/timing_report.tcl
source flow/clock_latency.tcl
set stage_dir $::env(STAGE_DIR)
read_db $::env(ROUTE_DB)
source flow/constraints.tcl
source $platform_dir/setRC.tcl

# Fill every row, taps kept
# Decap cells are left out: placed after routing, their metal can break spacing to the wires.
set fillers [lmap name {FILLER FILLERxp5} { lmap vt {R L SL} { string cat $name _ASAP7_75t_ $vt } }]
set fillers [concat {*}$fillers]
filler_placement $fillers
global_connect
check_placement -verbose

# Supplies in one piece, every supply pin on them
foreach supply {VDD VSS} {
    puts "finish: grid $supply connected [check_power_grid -net $supply]"
}

# The database and DEF come before extraction, which drops the router's patches.
write_db $stage_dir/lze.odb
write_def $stage_dir/lze.def
write_verilog -remove_cells $fillers $stage_dir/lze.v
write_abstract_lef -bloat_occupied_layers $stage_dir/lze.lef
puts "finish: wiring faults [wiring_fault_count]"

# Extracted timing at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/lze.spef
read_spef $stage_dir/lze.spef
write_timing_report $stage_dir/timing.rpt "finished layout, extracted parasitics"
write_clock_latency $stage_dir/clock_latency.txt {core_clk ring_clk}
report_clock_latency -scenes slow > $stage_dir/clock.rpt

# Hand-off constraints of the functional mode, with the test inputs held as sign-off holds them
unset ::env(LZE_FREE_TEST)
read_sdc constraints/lze_func.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $stage_dir/lze.sdc
