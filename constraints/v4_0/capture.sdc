# At-speed capture mode, release 4.0 at 160 MHz

# Clocks
create_clock -name core_clk -period 6.25 [get_ports core_clk]
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
create_clock -name tap_tck -period 50.0 [get_ports tap_tck]
set_clock_uncertainty -setup 0.1875 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -setup 1.5 [get_clocks tap_tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Hold test_mode at 1, as SCAN_MODE does: clock gates are open and the flops' resets come from the reset ports.
set_case_analysis 1 [get_pins u_tap.test_mode*/Q]
# Hold scan_enable at 0, so every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_enable]
# Hold the BIST enables at 0, as scan patterns leave them.
set_case_analysis 0 [get_pins {u_mbist.bist_enable*/Q u_*.bist_enable_launch*/Q}]
# Hold the reset ports high: the tester releases them before the at-speed pulses, and test mode hands
# them straight to the flops, whose reset paths shift mode times.
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n tap_trst_n}]

# Electrical
source constraints/electrical.sdc

# Ports
source constraints/ports.sdc

# Scan ports
source constraints/v4_0/scan.sdc

# Crossings
source constraints/v4_0/crossings.sdc
