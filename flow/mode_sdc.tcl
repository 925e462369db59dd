# Hand-off constraints of one mode, with the test inputs held as sign-off holds them

source flow/corners.tcl
set final_dir $::env(FINAL_DIR)
read_db $final_dir/lze.odb
read_spef $final_dir/lze.spef

# Port budgets follow the finished tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/lze_$::env(MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUTPUT)
