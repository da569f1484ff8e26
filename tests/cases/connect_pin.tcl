# Netlist pin reconnection

if {[llength $argv] != 5} {
    puts stderr "usage: tclsh connect_pin.tcl NETLIST INSTANCE PIN VALUE OUTPUT"
    exit 2
}
lassign $argv netlist_file instance pin value output_file

# Find the instance's pin
set handle [open $netlist_file r]
set text [read $handle]
close $handle
set start [string first "\\$instance " $text]
if {$start < 0} {
    set start [string first " $instance (" $text]
}
if {$start < 0} {
    puts stderr "connect_pin: no instance $instance in $netlist_file"
    exit 1
}
set end [string first ";" $text $start]
if {![regexp -indices -start $start "\\.$pin\\((\[^()\]*)\\)" $text -> net] || [lindex $net 0] > $end} {
    puts stderr "connect_pin: $instance has no pin $pin"
    exit 1
}
set old_net [string trim [string range $text {*}$net]]

# Write the changed copy
set text [string replace $text {*}$net $value]
file mkdir [file dirname $output_file]
set handle [open $output_file w]
puts -nonewline $handle $text
close $handle
puts "connect_pin: $instance $pin connected to $value (was $old_net)"
