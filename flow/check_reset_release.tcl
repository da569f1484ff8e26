# Bus reset release check

source flow/design.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/final/xpic.odb"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "build/final/xpic_slow.spef"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
puts "CHECK the release of fabric_rst_n is timed against fabric_clk, recovery and removal, at every fabric_clk register that it clears, in $mode at the slow corner, $database"

# Time the routed layout with its extracted parasitics and propagated clocks
read_libraries
read_db $database
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $parasitics

# Collect the reset pins that fabric_rst_n reaches, and the clock of each pin's register
set reset_pins {}
foreach pin [get_fanout -from [get_ports fabric_rst_n] -endpoints_only -flat] {
    if {[get_property $pin direction] eq "input" && [get_name $pin] eq "RESET_B"} {
        lappend reset_pins $pin
    }
}
require {[llength $reset_pins] > 0} "fabric_rst_n reaches no reset pin"

# Find the worst recovery and removal path into a pin, or nothing where none is timed
proc worst_path {pin delay} {
    lindex [find_timing_paths -from [get_ports fabric_rst_n] -to $pin -path_delay $delay -group_path_count 1] 0
}

# Each register of fabric_clk needs both checks, started by fabric_clk at the port. Registers of other
# clocks are crossings and need a bounded recovery path alone.
set bus_registers 0
set crossing_registers 0
set failures 0
set worst [dict create max {} min {}]
foreach pin $reset_pins {
    set name [get_full_name $pin]
    set clocks [get_property [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"] clocks]
    set clock_names [lsort -unique [lmap clock $clocks {get_name $clock}]]
    if {$clock_names ne "fabric_clk"} {
        incr crossing_registers
        set path [worst_path $pin max]
        if {$path eq "" || [get_property $path slack] eq "" || [get_property $path slack] < 0} {
            puts "FAIL $name ($clock_names): no bounded recovery path from fabric_rst_n, or a negative one"
            incr failures
        }
        continue
    }
    incr bus_registers
    foreach delay {max min} {
        set check [expr {$delay eq "max" ? "recovery" : "removal"}]
        set path [worst_path $pin $delay]
        if {$path eq ""} {
            puts "FAIL $name: no $check path from fabric_rst_n"
            incr failures
            continue
        }
        set start_clock [get_property $path startpoint_clock]
        set slack [get_property $path slack]
        if {$start_clock eq "" || [get_name $start_clock] ne "fabric_clk"} {
            puts "FAIL $name: the $check path from fabric_rst_n is not started by fabric_clk"
            incr failures
            continue
        }
        if {$slack < 0} {
            puts [format "FAIL %s: %s slack %.3f ns" $name $check $slack]
            incr failures
        }
        if {[dict get $worst $delay] eq "" || $slack < [lindex [dict get $worst $delay] 0]} {
            dict set worst $delay [list $slack $name]
        }
    }
}

# Report the counts and the worst slack of each check
puts "Registers: $bus_registers of fabric_clk, $crossing_registers of other clocks"
require {$bus_registers > 0} "fabric_rst_n clears no register of fabric_clk"
foreach delay {max min} check {recovery removal} {
    if {[dict get $worst $delay] ne ""} {
        lassign [dict get $worst $delay] slack name
        puts [format "Worst %s: %.3f ns at %s" $check $slack $name]
    }
}
if {$failures > 0} {
    puts "FAIL $failures recovery or removal checks missing or negative"
    exit 1
}
puts "PASS fabric_rst_n release timed in $mode"
