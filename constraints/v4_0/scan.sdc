# Scan ports outside shift, release 4.0 at 160 MHz

# The scan ports move only in shift, and stand still in this mode while scan_in feeds the idle scan inputs,
# scan_enable the flops' scan enables and the last flops scan_out. Bound their paths to one core period,
# as for an asynchronous port, and time no hold on them.
set_max_delay -ignore_clock_latency 6.25 -from [get_ports {scan_enable scan_in[*]}]
set_false_path -hold -from [get_ports {scan_enable scan_in[*]}]
set_max_delay -ignore_clock_latency 6.25 -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
