# Synthesis of lze with gatesyn: gatesyn tools/synth.tcl OUT_DIR THREADS SOURCES..

set out_dir [lindex $argv 0]
set threads [lindex $argv 1]
set sources [lrange $argv 2 end]
set_thread_count $threads

# Slow corner, three thresholds, SRAM last
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $platform/lef/fakeram_256x128.lef

# Cells the flow must not get
# Flops stay DFFHQN so that the placement stage can swap every one for its SDFH twin. DFFHQx4 has
# no scan twin, and the negative-edge, latch and asynchronous-reset flops have none either.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Registers and polarity
# Registers keep their names and stay even where constant or equal, so the RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay apart in the names only, so cells can be counted by unit
set_keep_hierarchy -all -across

read_rtl -top lze {*}$sources

# Constraints, with the test inputs free as in the layout
set ::env(LZE_FREE_TEST) 1
read_sdc -read_dir /opt/signoff constraints/lze_func.sdc

# The inner stages guide the equivalence check of the layout netlists. LZE_SYNTH_GOAL, where set, names the
# build's goal (the low-power layouts take area); without it the build keeps the tool's default goal.
if {[info exists ::env(LZE_SYNTH_GOAL)] && $::env(LZE_SYNTH_GOAL) ne ""} {
    synthesize -effort high -goal $::env(LZE_SYNTH_GOAL) -stages $out_dir/stages
} else {
    synthesize -effort high -stages $out_dir/stages
}
report_results
write_netlist -flat -paths $out_dir/lze.v
report_cell_usage > $out_dir/cells.rpt
