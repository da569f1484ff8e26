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
# A register whose clock comes from a clock-gating cell that the mode's case analysis holds shut (its GATE
# and SCE at 0, so its GCLK constant) is idle in the mode, as the MBIST launch words of the SRAM wrappers
# are outside MBIST. Its clock pin is not counted as unclocked, and an endpoint whose every startpoint is
# the output of such a register, or the register's own input, is not counted as unconstrained. They are
# counted and named apart. A register whose clock pin is held constant in any other way still counts.
proc shut_gate {instance} {
    set clock [get_pins -quiet [get_full_name $instance]/CLK]
    if {[llength $clock] == 0 || [sta::pin_sim_logic_value $clock] ni {0 1}} { return 0 }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock] -filter "direction==output"] {
        set gate [get_cells -of_objects $driver]
        if {![string match sg13g2_slgcp* [get_property $gate ref_name]]} { return 0 }
        foreach pin {GATE SCE} {
            if {[sta::pin_sim_logic_value [get_pins [get_full_name $gate]/$pin]] ne "0"} { return 0 }
        }
        return 1
    }
    return 0
}
set idle_cache {}
proc idle {instance} {
    set name [get_full_name $instance]
    if {![dict exists $::idle_cache $name]} {
        dict set ::idle_cache $name [shut_gate $instance]
    }
    dict get $::idle_cache $name
}
proc idle_endpoint {object} {
    if {[llength [get_ports -quiet [get_full_name $object]]]} { return 0 }
    if {[get_property [get_cells -of_objects $object] is_sequential] && [idle [get_cells -of_objects $object]]} { return 1 }
    set starts [get_fanin -to $object -startpoints_only -flat]
    if {[llength $starts] == 0} { return 0 }
    foreach start $starts {
        if {[llength [get_ports -quiet [get_full_name $start]]] || ![idle [get_cells -of_objects $start]]} { return 0 }
    }
    return 1
}

set report ""
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock }
set problems 0
set unconstrained 0
set idle_clocks 0
set idle_endpoints 0
set section ""
foreach line [split $report \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
        if {![string match "unconstrained endpoint*" $section] && ![string match "unclocked *" $section]} {
            puts $line
            incr problems
        }
        continue
    }
    if {[string match "unconstrained endpoint*" $section] && [regexp {^\s+(\S+)$} $line -> name]} {
        set object [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
        if {[get_property $object slack_max] > 1e20} {
            if {[idle_endpoint $object]} {
                incr idle_endpoints
            } else {
                puts "  unconstrained: $name"
                incr unconstrained
            }
        }
    } elseif {[string match "unclocked *" $section] && [regexp {^\s+(\S+)$} $line -> name]} {
        if {[idle [get_cells -of_objects [get_pins $name]]]} {
            incr idle_clocks
        } else {
            puts "  unclocked: $name"
            incr problems
        }
    } elseif {$section ne "" && ![string match "unconstrained endpoint*" $section]} {
        puts $line
    }
}
puts "Idle in $mode behind clock gates held shut: $idle_clocks register clock pins, $idle_endpoints endpoints fed only by them"
incr problems $unconstrained
puts "CHECK timing_setup_$mode: check_setup finds no unconstrained endpoint, unclocked register, loop or stray clock ($problems found)"
puts [expr {$problems ? "FAIL timing_setup_$mode" : "PASS timing_setup_$mode"}]

if {$unmatched || $problems} {
    exit 1
}
