# Scan shift mode

# Clocks
# The tester drives all three clock ports at 25 MHz in phase, so the clocks are timed as one synchronous
# group here, and lockup latches carry the chains across them.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
create_clock -name tap_tck -period 40.0 [get_ports tap_tck]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Hold test_mode at 1, as SCAN_MODE does during shift.
set_case_analysis 1 [get_pins u_tap.test_mode*/Q]
# Hold scan_enable at 1, so every scan flop shifts.
set_case_analysis 1 [get_ports scan_enable]
# Hold the three resets inactive, as the tester does while it shifts. Their release is timed in the
# functional and MBIST modes, and capture holds them too.
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n tap_trst_n}]

# Electrical
source constraints/electrical.sdc

# Ports
# Every port is budgeted at 40% of the shift period against the clock of its domain.
set budget [expr {0.4 * 40.0}]
set core_inputs [get_ports {in_valid in_first in_chan[*] in_h_i[*] in_h_q[*] in_v_i[*] in_v_q[*] out_ready scan_in[*] core_rst_n}]
set core_outputs [get_ports {in_ready out_valid out_first out_chan[*] out_h_i[*] out_h_q[*] out_v_i[*] out_v_q[*] scan_out[*]}]
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready fabric_rst_n}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set tap_inputs [get_ports {tap_tms tap_tdi tap_trst_n}]
set tap_outputs [get_ports tap_tdo]

set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $budget $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max $budget $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

set outside [at_mean_arrival fabric_clk]
set_input_delay {*}$outside -max $budget $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
set_output_delay {*}$outside -max $budget $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs

set outside [at_mean_arrival tap_tck]
set_input_delay {*}$outside -max $budget $tap_inputs
set_input_delay {*}$outside -min 0.0 $tap_inputs
set_output_delay {*}$outside -max $budget $tap_outputs
set_output_delay {*}$outside -min 0.0 $tap_outputs
