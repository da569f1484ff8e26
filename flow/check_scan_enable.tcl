# Scan enable check

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/final/xpic.odb"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "build/final/xpic_slow.spef"}]

# The test set-up changes scan_enable at the start of a tester cycle, 10 ns ahead of the clock pulse, so
# every scan flop must see it within 9 ns, its setup time included
set bound 9.0
puts "CHECK scan_enable reaches every scan flop within $bound ns at the slow corner, $database"

source flow/design.tcl
read_libraries
read_db $database
read_sdc constraints/electrical.sdc

# Read the extraction of the routed layout, or estimate the wires of a placed one
if {$parasitics eq "placement"} {
    set_wire_values
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}

# Time scan_enable to every scan flop's enable with no mode held, so the gate with test_mode passes it
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*"] -filter "name == SCE"]
require {[llength $enables] > 1000} "only [llength $enables] scan enables found"
create_clock -name tester -period 40.0
set_input_delay 0.0 -clock tester [get_ports scan_enable]
set_max_delay $bound -from [get_ports scan_enable] -to $enables
set path [lindex [find_timing_paths -from [get_ports scan_enable] -to $enables -path_delay max -group_path_count 1] 0]
require {$path ne ""} "no timed path from scan_enable"
set arrival [get_property $path arrival]
set endpoint [get_full_name [get_property $path endpoint]]
puts [format "Scan enable: %d flops, latest arrival %.3f ns at %s" [llength $enables] $arrival $endpoint]
if {$arrival > $bound} {
    puts [format "FAIL scan_enable arrives %.3f ns after the port, over %.1f ns" $arrival $bound]
    exit 1
}
puts "PASS scan enable arrival"
