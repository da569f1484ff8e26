# Drivers, loads and derates

# Drive every input, clocks included, from the chip's buffer
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Apply 5% on-chip variation to cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Sign-off's helper gives port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
