# Constraint checks of one mode

source flow/design.tcl
set mode $::env(MODE)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/stitch/xpic.odb"}]
read_libraries
read_db $database

# Read the mode's constraints and catch every name that matches nothing
set messages ""
with_output_to_variable messages { read_sdc constraints/$mode.sdc }
puts -nonewline $messages
set unmatched [regexp -all -line {not found} $messages]
puts "CHECK sdc_names_$mode: every name in constraints/$mode.sdc matches an object ($unmatched do not)"
puts [expr {$unmatched ? "FAIL sdc_names_$mode" : "PASS sdc_names_$mode"}]

# Find unconstrained endpoints, unclocked registers, loops and stray clocks. The timer calls an endpoint
# unconstrained when only a set_max_delay from a port reaches it, which sign-off takes as constrained, so
# each such endpoint is kept only if it has no slack.
set report ""
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock }
set problems 0
set unconstrained 0
set section ""
foreach line [split $report \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
        if {![string match "unconstrained endpoint*" $section]} {
            puts $line
            incr problems
        }
        continue
    }
    if {[string match "unconstrained endpoint*" $section] && [regexp {^\s+(\S+)$} $line -> name]} {
        set object [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
        if {[get_property $object slack_max] > 1e20} {
            puts "  unconstrained: $name"
            incr unconstrained
        }
    } elseif {$section ne "" && ![string match "unconstrained endpoint*" $section]} {
        puts $line
    }
}
incr problems $unconstrained
puts "CHECK timing_setup_$mode: check_setup finds no unconstrained endpoint, unclocked register, loop or stray clock ($problems found)"
puts [expr {$problems ? "FAIL timing_setup_$mode" : "PASS timing_setup_$mode"}]

if {$unmatched || $problems} {
    exit 1
}
