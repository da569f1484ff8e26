# Clock insertion and skew check

source flow/design.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/final/xpic.odb"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "build/final/xpic_slow.spef"}]
set insertion_limit 3.0
set skew_limit 0.6
set macro_clock_pins 44

# Time the routed layout at the slow corner with its extracted parasitics and propagated clocks
read_libraries
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $parasitics
puts "CHECK clock insertion at most $insertion_limit ns and skew at most $skew_limit ns at the slow corner, $database"

# Measure a sink's latency: the late arrival of the rising edge at its clock pin, less the time of the
# source edge that causes it, which is the falling one behind an inverter
proc latency {pin clock} {
    set period [get_property [get_clocks $clock] period]
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    foreach {edge at} [list ^ 0.0 v [expr {$period / 2}]] {
        set pattern [format {\(%s %s\) r -?[0-9.]+:(-?[0-9.]+)} $clock [string map {^ \\^} $edge]]
        if {[regexp $pattern $text -> late]} {
            return [expr {$late - $at}]
        }
    }
    return ""
}

# Check each clock over its registers' and macros' clock pins
set failures 0
foreach clock {core_clk fabric_clk} {
    set pins [all_registers -clock $clock -clock_pins]
    set macros 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "is_clock"] {
        if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0} {
            if {[lsearch -exact $pins $pin] < 0} {
                lappend pins $pin
            }
            incr macros
        }
    }
    set earliest {}
    set latest {}
    foreach pin $pins {
        set time [latency $pin $clock]
        if {$time eq ""} continue
        if {$earliest eq "" || $time < [lindex $earliest 0]} {
            set earliest [list $time [get_full_name $pin]]
        }
        if {$latest eq "" || $time > [lindex $latest 0]} {
            set latest [list $time [get_full_name $pin]]
        }
    }
    set insertion [lindex $latest 0]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    puts [format "%s: %d sinks, %d of them SRAM clock pins" $clock [llength $pins] $macros]
    puts [format "%s: insertion %.3f ns at %s" $clock $insertion [lindex $latest 1]]
    puts [format "%s: skew %.3f ns, earliest %.3f ns at %s" $clock $skew [lindex $earliest 0] [lindex $earliest 1]]
    if {$insertion > $insertion_limit} {
        puts "FAIL $clock insertion [format %.3f $insertion] ns is over $insertion_limit ns"
        incr failures
    }
    if {$skew > $skew_limit} {
        puts "FAIL $clock skew [format %.3f $skew] ns is over $skew_limit ns"
        incr failures
    }
    if {$clock eq "core_clk" && $macros != $macro_clock_pins} {
        puts "FAIL core_clk reaches $macros SRAM clock pins, not $macro_clock_pins"
        incr failures
    }
}

if {$failures} {
    puts "checks: clocks failed"
    exit 1
}
puts "PASS clock insertion and skew"
