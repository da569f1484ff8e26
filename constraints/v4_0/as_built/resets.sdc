# Asynchronous resets as the layouts of releases 4.0 and 5.0 were built

# Read with the port budgets as built (constraints/as_built/ports.sdc) by the synthesis and layout stages
# of 4.0 and 5.0 up to the repair rounds. The final stage, the hand-off constraints and the sign-off read
# constraints/v4_0/resets.sdc.

# core_rst_n is asserted and released at any time, tap_trst_n too while tap_tms is held high, and
# fabric_rst_n, which the fabric releases on its own clock, also resets the core side of the bus
# handshake through a synchronizer of core_clk. Each reaches its flops through reset synchronizers, or straight in test mode. Bound their
# paths to one core period, so that a release reaches every flop of a domain in the same cycle, and time
# no hold, which has no meaning for an asynchronous input.
set_max_delay -ignore_clock_latency 6.25 -from [get_ports {core_rst_n fabric_rst_n tap_trst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n tap_trst_n}]
