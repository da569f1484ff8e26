# Port budgets as the layouts of releases 1.0 to 5.0 were built

# Synthesis and the layout stages of 4.0 and 5.0 up to the repair rounds read this copy and the reset
# constraints as built, so that both layouts rebuild as they were signed off, and so do the synthesis and
# floorplan that rebuild release 1.0's outline and pins for 4.0's sign-off. Here fabric_rst_n has no input
# delay and is bounded as an asynchronous reset, so its release is not timed. The final stage, the
# hand-off constraints and the sign-off read constraints/ports.sdc, which times it against fabric_clk.

# Sample streams on core_clk
set stream_inputs [get_ports {in_valid in_first in_chan[*] in_h_i[*] in_h_q[*] in_v_i[*] in_v_q[*] out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_first out_chan[*] out_h_i[*] out_h_q[*] out_v_i[*] out_v_q[*]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 2.9 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 3.3 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# AHB on fabric_clk
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set outside [at_mean_arrival fabric_clk]
set_input_delay {*}$outside -max 11.0 $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
set_output_delay {*}$outside -max 11.0 $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs

# TAP on tap_tck
set tap_budget [expr {0.4 * [get_property [get_clocks tap_tck] period]}]
set outside [at_mean_arrival tap_tck]
set_input_delay {*}$outside -max $tap_budget [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$outside -min 0.0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$outside -max $tap_budget [get_ports tap_tdo]
set_output_delay {*}$outside -min 0.0 [get_ports tap_tdo]
