# Clock domain crossings

# core_clk and ring_clk are asynchronous. Every crossing goes through a two-flop synchronizer or a
# request and acknowledge handshake with held data, so its delay is bounded to one core period with
# latency ignored, and its hold check is dropped. Both modes read core_period from constraints/lze_period.sdc.

# Core to ring: the snapshot data and the request, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Core to ring: no hold check, since the data are held until the acknowledge returns
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Ring to core: the control bits and the acknowledge, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Ring to core: no hold check, since every bit enters a two-flop synchronizer
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
