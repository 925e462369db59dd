# Functional constraints as the stages read them once the clock tree stands

# Test inputs stay free, so that repair sees the scan enable fan-out and the hold paths of the chains.
set ::env(LZE_FREE_TEST) 1
set ::clock_tree_built 1
read_sdc constraints/lze_func.sdc
# scan_mode is a constant in both sign-off modes (0 in func, 1 in shift), so it starts no timed path
# there. Left free here, its paths into ring_clk would count the tree's latency against the crossing
# bound and hold up routing for a path that never exists.
set_case_analysis 0 [get_ports scan_mode]
# Scan shift times hold from the reset inputs, which the functional mode leaves out, so repair
# works on those paths too.
unset_path_exceptions -hold -from [get_ports {core_rst_n ring_rst_n}]
set_propagated_clock [all_clocks]
