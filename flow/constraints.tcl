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

# Hold repair at both corners
# The SRAM clock pins get a hold uncertainty above the constraints' 10 ps for the repair alone, so that
# their inputs are repaired to the wider margin. Reports and sign-off see the constraints unchanged.
proc repair_hold {} {
    set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master" *] -filter "name == clk"]
    set_clock_uncertainty -hold [expr {10 + $::sram_hold_margin}] $sram_clocks
    repair_timing -hold -hold_margin $::hold_margin
    unset_clock_uncertainty -hold $sram_clocks
}
