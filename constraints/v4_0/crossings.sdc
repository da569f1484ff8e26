# Crossings between the asynchronous clocks, release 4.0 at 160 MHz

# core_clk and fabric_clk: the bus handshake holds its request, address and data stable until the
# acknowledge returns through a two-flop synchronizer. Bound each path across to one core period, so the
# data always settles before the synchronized request that qualifies it, and time no hold across.
set_max_delay -ignore_clock_latency 6.25 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 6.25 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# core_clk and tap_tck: the MBIST start toggle and the status that the TAP captures cross through
# synchronizers, and the wide status fields are static while the TAP reads them. Bound each path across
# to one core period, and time no hold across.
set_max_delay -ignore_clock_latency 6.25 -from [get_clocks tap_tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 6.25 -from [get_clocks core_clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tap_tck]

# fabric_clk to tap_tck: only the scan chain that runs from the bus slave's flops into the TAP's crosses
# here, through its lockup latch, and it shifts only in shift mode, where the clocks run in phase. Bound
# it to one bus period, and time no hold across.
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks fabric_clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks tap_tck]
