# SDF delay change

if {[llength $argv] != 6} {
    puts stderr "usage: tclsh change_sdf_delays.tcl SDF INSTANCES ROW SCALE ADD OUTPUT"
    puts stderr "  each value of the ROW rows (IOPATH, SETUP, HOLD, WIDTH) of the comma-separated INSTANCES"
    puts stderr "  becomes value * SCALE + ADD, in the file's time unit"
    exit 2
}
lassign $argv sdf_file instance_list row scale add output_file
set wanted {}
foreach instance [split $instance_list ,] {
    dict set wanted $instance 0
}

# Rewrite each value triple of the chosen rows
proc change_values {line scale add} {
    set result ""
    set start 0
    foreach {whole values} [regexp -all -inline -indices {\(([-0-9.:]+)\)} $line] {
        set numbers {}
        foreach number [split [string range $line {*}$values] :] {
            if {$number eq ""} {
                lappend numbers ""
            } else {
                lappend numbers [format %.4f [expr {$number * $scale + $add}]]
            }
        }
        append result [string range $line $start [expr {[lindex $whole 0] - 1}]] "([join $numbers :])"
        set start [expr {[lindex $whole 1] + 1}]
    }
    append result [string range $line $start end]
}

# Copy the file, changing the rows of the chosen cells. A conditional IOPATH row starts on the line
# after its COND.
set input [open $sdf_file r]
file mkdir [file dirname $output_file]
set output [open $output_file w]
set current ""
set changed 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*\(INSTANCE\s*([^)]*)\)} $line -> name]} {
        set current [string map {\\ {}} [string trim $name]]
    } elseif {[dict exists $wanted $current] && [regexp "^\\s*\\($row\\s" $line]} {
        set line [change_values $line $scale $add]
        dict incr wanted $current
        incr changed
    }
    puts $output $line
}
close $input
close $output

# Fail when a named cell has no such row
set missing 0
dict for {instance count} $wanted {
    puts "change_sdf_delays: $instance: $count $row rows times $scale plus $add"
    if {$count == 0} {
        puts stderr "change_sdf_delays: no $row row of $instance in $sdf_file"
        incr missing
    }
}
if {$missing > 0} {
    exit 1
}
puts "change_sdf_delays: $changed rows changed, written to $output_file"
