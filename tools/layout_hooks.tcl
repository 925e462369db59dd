# Hooks: the three commands of laypnr's own that the layout scripts need, behind procedures of the project's,
# so that flow/ keeps to OpenROAD's commands. flow/common.tcl sources this file; a stage run by a tool without
# these commands stops at the first call with Tcl's "invalid command name" error.

# Keep NETS (a list of nets from get_nets) on the routing layers LAYERS (such as M5-M7); flow/cts.tcl puts the
# clock trunks there.
proc route_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Count of wiring faults (opens, shorts, dangling wires) in the routed design; flow/finish.tcl prints it.
proc wiring_fault_count {} {
    return [check_wiring]
}

# Trial global route of a copy of the placed design: 1 if it routes, with the crowded places written to
# REPORT_FILE; flow/reports.tcl prints it after placement.
proc routability_estimate {report_file} {
    return [check_routability -report_file $report_file]
}
