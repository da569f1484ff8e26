# MBIST mode, release 4.0 at 160 MHz

# Clocks
create_clock -name core_clk -period 6.25 [get_ports core_clk]
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
create_clock -name tap_tck -period 50.0 [get_ports tap_tck]
set_clock_uncertainty -setup 0.1875 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -setup 1.5 [get_clocks tap_tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Hold test_mode at 0, as an MBIST run needs no scan set-up.
set_case_analysis 0 [get_pins u_tap.test_mode*/Q]
# Hold the wrappers' BIST enables at 1, as they are for the whole run, so the macros are timed through
# their BIST ports. The controller's own enable stays free, so that its half-cycle paths to the wrappers'
# falling-edge launch flops, which carry the start and end of a run, are timed.
set_case_analysis 1 [get_pins {u_*.bist_enable_launch*/Q}]

# Electrical
source constraints/electrical.sdc

# Ports
source constraints/ports.sdc
source constraints/v4_0/resets.sdc

# Scan ports
source constraints/v4_0/scan.sdc

# Crossings
source constraints/v4_0/crossings.sdc
