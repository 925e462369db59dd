# Scan shift mode

# Clocks
# The crossing bounds stay at one functional core period, as in the functional mode
source constraints/lze_period.sdc
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

# Scan enable stays free, so that its paths into the scan flops and the clock gates' test enables are timed
# here at the shift period. Test mode is high in shift, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]

source constraints/lze_common.sdc

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Ports on core_clk, chains 0 to 14 included
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_in [get_ports {raw_tdata* raw_tkeep* raw_tlast raw_tuser raw_tvalid tok_tdata* tok_tdest* tok_tlast tok_tvalid
    out_tready core_rst_n scan_en scan_mode}]
set core_out [get_ports {raw_tready tok_tready tok_lane_ready* out_tdata* out_tkeep* out_tlast out_tvalid}]
foreach chain $core_chains {
    lappend core_in [get_ports "scan_in\[$chain\]"]
    lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 2000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 2000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# Ports on ring_clk, chain 15 holding the ring node's flops
set ring_in [get_ports {ring_in_data* ring_in_valid ring_rst_n}]
lappend ring_in [get_ports "scan_in\[15\]"]
set ring_out [get_ports {ring_out_data* ring_out_valid}]
lappend ring_out [get_ports "scan_out\[15\]"]
set_input_delay {*}$ring_outside -max 2000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 2000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# Scan enable into chain 15
# Scan enable reaches the ring node's flops across the clock domains. It only has to settle within a shift period
# there, so this bound replaces the crossing bound of one functional core period on those paths.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]

source constraints/lze_crossings.sdc
