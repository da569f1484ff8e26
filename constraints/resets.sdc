# Asynchronous resets

# core_rst_n is asserted and released at any time, and tap_trst_n too while tap_tms is held high. Each
# reaches its flops through reset synchronizers, or straight in test mode. Bound their paths to one core
# period, so that a release reaches every flop of a domain in the same cycle, and time no hold, which has
# no meaning for an asynchronous input.
set_max_delay -ignore_clock_latency 7.353 -from [get_ports {core_rst_n tap_trst_n}]
set_false_path -hold -from [get_ports {core_rst_n tap_trst_n}]

# fabric_rst_n is released on fabric_clk and timed at the bus slave by its input delay. It also resets the
# core side of the bus handshake through a reset synchronizer of core_clk. Bound that crossing to the bus
# input budget of 11 ns plus one core period, because its arrival counts from the fabric's edge, and time
# no removal across it.
set_max_delay -ignore_clock_latency 18.353 -from [get_ports fabric_rst_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports fabric_rst_n] -to [get_clocks core_clk]
