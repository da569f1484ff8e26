# Functional mode, release 4.0 at 160 MHz

# Clocks
create_clock -name core_clk -period 6.25 [get_ports core_clk]
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
create_clock -name tap_tck -period 50.0 [get_ports tap_tck]
set_clock_uncertainty -setup 0.1875 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -setup 1.5 [get_clocks tap_tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Hold test_mode at 0, as the TAP does outside SCAN_MODE, so scan and reset bypass muxes select the functional path.
set_case_analysis 0 [get_pins u_tap.test_mode*/Q]
# Hold the BIST enables, the controller's and the SRAM wrappers' copies, at 0, as they are outside an MBIST run.
set_case_analysis 0 [get_pins {u_mbist.bist_enable*/Q u_*.bist_enable_launch*/Q}]

# Electrical
source constraints/electrical.sdc

# Ports
source constraints/ports.sdc
source constraints/v4_0/resets.sdc

# Scan ports
source constraints/v4_0/scan.sdc

# Crossings
source constraints/v4_0/crossings.sdc
