# Scan enable arrival, for repair in the layout flow

# Mode
# Hold test_mode at 1, as SCAN_MODE does, so scan_enable passes its gate. Every other mode holds
# scan_enable or test_mode constant, so nothing else times its tree.
set_case_analysis 1 [get_pins u_tap.test_mode*/Q]

# Electrical
source constraints/electrical.sdc

# Scan enable
# The tester changes scan_enable 10 ns ahead of the clock pulse. Bound its arrival at every scan flop to
# 8 ns, so that repair builds its tree for that, and time no hold, since it changes only between pulses.
create_clock -name tester -period 40.0
set_input_delay 0.0 -clock tester [get_ports scan_enable]
set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*"] -filter "name == SCE"]
set_max_delay -ignore_clock_latency 8.0 -from [get_ports scan_enable] -to $scan_enables
set_false_path -hold -from [get_ports scan_enable]
