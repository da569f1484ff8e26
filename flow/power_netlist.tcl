# Netlist of a layout for the power simulation

read_db $::env(POWER_DATABASE)

# Leave out the fill cells, which have no pins
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $::env(POWER_NETLIST)
puts "Wrote $::env(POWER_NETLIST) from $::env(POWER_DATABASE)"
