# Functional mode

# Clocks
source constraints/lze_period.sdc
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# Test inputs stay low in functional operation. The flow reads this file with LZE_FREE_TEST set, so that
# placement and repair also see the scan enable fan-out and the hold paths of the chains.
if {![info exists ::env(LZE_FREE_TEST)]} {
    # Scan enable is low outside shift
    set_case_analysis 0 [get_ports scan_en]
    # Test mode is low outside test, so the reset synchronizers are in use
    set_case_analysis 0 [get_ports scan_mode]
} else {
    # Scan enable is held low in this mode. Shift times its paths at 10 ns, those into the ring node's
    # scan enables against ring_clk, so the layout stages, which leave it free, must not close them to
    # the crossing bound.
    set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
    # The narrow layouts hold scan_mode at 0 here as sign-off does, so that synthesis and placement do not
    # take the reset path through the scan bypass for their latest path. scan_en stays free.
    if {[info exists ::env(LZE_HOLD_SCAN_MODE)] && $::env(LZE_HOLD_SCAN_MODE) eq "1"} {
        set_case_analysis 0 [get_ports scan_mode]
    }
}

source constraints/lze_common.sdc

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# West streams from the match finder
set west_in [get_ports {raw_tdata* raw_tkeep* raw_tlast raw_tuser raw_tvalid tok_tdata* tok_tdest* tok_tlast tok_tvalid}]
set west_out [get_ports {raw_tready tok_tready tok_lane_ready*}]
set_input_delay {*}$core_outside -max 380 $west_in
set_input_delay {*}$core_outside -min 0 $west_in
set_output_delay {*}$core_outside -max 380 $west_out
set_output_delay {*}$core_outside -min 0 $west_out

# East stream to the DMA engine
set east_in [get_ports out_tready]
set east_out [get_ports {out_tdata* out_tkeep* out_tlast out_tvalid}]
set_input_delay {*}$core_outside -max 475 $east_in
set_input_delay {*}$core_outside -min 0 $east_in
set_output_delay {*}$core_outside -max 475 $east_out
set_output_delay {*}$core_outside -min 0 $east_out

# Register ring
set ring_in [get_ports {ring_in_data* ring_in_valid}]
set ring_out [get_ports {ring_out_data* ring_out_valid}]
set_input_delay {*}$ring_outside -max 2250 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 2250 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# Test ports take the west streams' budget, since the tester reaches the block through the controller
# as the match finder does. Chain 15 holds the ring node's registers, so its ports are on ring_clk.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set test_in [get_ports {scan_en scan_mode}]
set test_out {}
foreach chain $core_chains {
    lappend test_in [get_ports "scan_in\[$chain\]"]
    lappend test_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 380 $test_in
set_input_delay {*}$core_outside -min 0 $test_in
set_output_delay {*}$core_outside -max 380 $test_out
set_output_delay {*}$core_outside -min 0 $test_out
set_input_delay {*}$ring_outside -max 380 [get_ports "scan_in\[15\]"]
set_input_delay {*}$ring_outside -min 0 [get_ports "scan_in\[15\]"]
set_output_delay {*}$ring_outside -max 380 [get_ports "scan_out\[15\]"]
set_output_delay {*}$ring_outside -min 0 [get_ports "scan_out\[15\]"]

# Resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# Both resets are asynchronous and enter through two-flop synchronizers in their own domain.
# Reset inputs: bounded like a crossing, to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Reset inputs: no hold check, since they are synchronized before use
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

source constraints/lze_crossings.sdc
