# Delays of the final layout for timed simulation

source flow/design.tcl
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set corner $::env(CORNER)
set output $::env(SDF)

# Read the cell and SRAM views of one corner. The SRAMs have no -40 C view, so their -55 C one stands in.
set views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells srams
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
foreach macro $macro_masters {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_$srams.lib
}
read_db $build/final/xpic.odb

# Time the netlist without clocks or a mode, so that no case analysis leaves an arc out and each clock
# pin gets the slew of its tree, with the chip's drivers and loads at the ports
read_sdc constraints/electrical.sdc

# Read the flow's extraction of the corner, which uses the kit's rules and corner scaling as sign-off does
if {[info exists ::env(PARASITICS)]} {
    set parasitics $::env(PARASITICS)
} else {
    set parasitics $build/final/xpic_$corner.spef
}
require {[file size $parasitics] > 0} "$parasitics is empty"
puts "Parasitics of the $corner corner from $parasitics"
read_spef $parasitics

# Write the delays, with the router's own options where the tool set gives any
set options [expr {[info exists ::env(SDF_OPTIONS)] ? $::env(SDF_OPTIONS) : ""}]
file mkdir [file dirname $output]
write_sdf -digits 4 {*}$options $output
puts "Wrote $output"
