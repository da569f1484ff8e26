# Scan chain link break

if {[llength $argv] != 5} {
    puts stderr "usage: tclsh bypass_scan_flop.tcl NETLIST CHAINS CHAIN POSITION OUTPUT"
    exit 2
}
lassign $argv netlist_file chains_file chain position output_file

# Find the flop and its successor
set names {}
set handle [open $chains_file r]
set current -1
while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> current]} continue
    if {$current == $chain && [regexp {^\s+(\d+) (\S+) } $line -> index instance]} {
        if {$index == $position || $index == $position + 1} {
            lappend names [string map {\\ {}} $instance]
        }
    }
}
close $handle
if {[llength $names] != 2} {
    puts stderr "bypass_scan_flop: chain $chain has no flops at $position and [expr {$position + 1}]"
    exit 1
}
lassign $names bypassed successor

# Find an instance's scan data pin
proc scan_data_pin {text name} {
    set start [string first "\\$name " $text]
    if {$start < 0} {
        set start [string first " $name (" $text]
    }
    if {$start < 0} {
        puts stderr "bypass_scan_flop: no instance $name in the netlist"
        exit 1
    }
    if {![regexp -indices -start $start {\.SCD\(([^()]*)\)} $text -> net]} {
        puts stderr "bypass_scan_flop: $name has no SCD pin"
        exit 1
    }
    return $net
}

set handle [open $netlist_file r]
set text [read $handle]
close $handle
# Feed the successor from the bypassed flop's source
# The chain is then one flop shorter than its description says.
set source [scan_data_pin $text $bypassed]
set target [scan_data_pin $text $successor]
set source_net [string range $text {*}$source]
set text [string replace $text {*}$target $source_net]

# Write the broken copy
file mkdir [file dirname $output_file]
set handle [open $output_file w]
puts -nonewline $handle $text
close $handle
puts "bypass_scan_flop: chain $chain, flop $position ($bypassed) bypassed, $successor now takes [string trim $source_net]"
