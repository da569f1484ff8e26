# Clock tree, release 5.0: release 3.0's tree on the turned channels, then each SRAM's clock pins on a
# tap of their own, chosen for a latency target
#
# The SRAMs' read paths start with the kit's 5.6 ns from clock to DOUT at slow, so each SRAM is clocked
# SRAM_LEAD ns ahead of the registers' median latency. For every SRAM the tap goes on the net of its
# present clock path, leaf to root, whose arrival plus the tap's own delay, with or without a buffer stage
# ahead of it, lies nearest that target.
# Repair of setup and hold follows, and the layout is written again.

source flow/v5_0/tree.tcl

set block [ord::get_db_block]
set known_cells [present_cells]
set sram_lead $::env(SRAM_LEAD)

# Delays of a tap, an sg13g2_buf_8 driving an SRAM's clock pins, and of an sg13g2_buf_4 stage that may go
# ahead of it, measured on the tree of release 5.0
set tap_delay 0.19
set stage_delay 0.10

# Measure a pin's latency from the rising source edge, or the falling one behind an inverter
proc latency {pin} {
    with_output_to_variable text [list report_arrival -scene func_slow -digits 4 $pin]
    foreach {edge at} [list ^ 0.0 v [expr {[get_property [get_clocks core_clk] period] / 2}]] {
        set pattern [format {\(core_clk %s\) r -?[0-9.]+:(-?[0-9.]+)} [string map {^ \\^} $edge]]
        if {[regexp $pattern $text -> late]} {
            return [expr {$late - $at}]
        }
    }
    return ""
}
proc median {values} {
    lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

# Take the registers' median latency, and the target of the SRAM clock pins from it
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "is_clock"]
set register_times {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[lsearch -exact $sram_pins $pin] >= 0} continue
    set time [latency $pin]
    if {$time ne ""} {
        lappend register_times $time
    }
}
set register_median [median $register_times]
set target [expr {$register_median - $sram_lead}]
puts [format "Registers' median latency %.3f ns, SRAM clock pin target %.3f ns (lead %.3f ns)" $register_median $target $sram_lead]

# List a pin's clock path as the nets from its leaf up to the port, each with its driver and the
# count of inverters between it and the pin. An SRAM behind a clock gate keeps its tree.
proc clock_path {term} {
    set path {}
    set net [$term getNet]
    set inversions 0
    for {set level 0} {$level < 16} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $path
        }
        set instance [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$instance getMaster] getName] -> kind]} {
            return {}
        }
        lappend path [list $net $driver $inversions]
        if {$kind eq "inv"} {
            incr inversions
        }
        set net [[$instance findITerm A] getNet]
    }
    return {}
}

# Give each SRAM its tap on the net whose driver's arrival plus the tap's delay lies nearest the target,
# on a net of the same polarity as its leaf. The tap sits beside that driver, so that the tree's wires
# stay as built.
set taps 0
foreach instance [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$instance getMaster] isBlock]} continue
    set pins {}
    foreach term [$instance getITerms] {
        if {[string match *_CLK [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
            lappend pins $term
        }
    }
    set path [clock_path [lindex $pins 0]]
    require {[llength $path] > 1} "[$instance getName] has no clock path of buffers and inverters"
    set best {}
    foreach step $path {
        lassign $step net driver inversions
        if {$inversions % 2} continue
        set arrival [latency [get_pins [$driver getName]]]
        if {$arrival eq ""} continue
        foreach stages {0 1} {
            set error [expr {abs($arrival + $tap_delay + $stages * $stage_delay - $target)}]
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error $net $driver $arrival $stages]
            }
        }
    }
    lassign $best error feed driver arrival stages
    set name clock_sram_[incr taps]
    lassign [[$driver getInst] getLocation] x y
    set input [$feed getName]
    if {$stages} {
        make_instance ${name}_stage sg13g2_buf_4
        make_net ${name}_stage_out
        connect_pin ${name}_stage_out ${name}_stage/X
        connect_pin $input ${name}_stage/A
        place_inst -name ${name}_stage -location [list [microns $x] [microns $y]]
        set input ${name}_stage_out
    }
    make_instance $name sg13g2_buf_8
    make_net ${name}_out
    connect_pin ${name}_out $name/X
    connect_pin $input $name/A
    foreach term $pins {
        set pin "[$instance getName]/[[$term getMTerm] getName]"
        disconnect_pin [[$term getNet] getName] $pin
        connect_pin ${name}_out $pin
    }
    place_inst -name $name -location [list [microns $x] [microns $y]]
    puts [format "SRAM %s: tap %s on %s with %d stages ahead, driver's arrival %.3f ns" [$instance getName] $name \
        [$feed getName] $stages $arrival]
}

# Take out the tree's buffers and inverters that no longer drive anything, leaves first
set removed 0
set again 1
while {$again} {
    set again 0
    foreach instance [$block getInsts] {
        if {![regexp {^(clkbuf|clock_)} [$instance getName]]} continue
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$instance getMaster] getName]]} continue
        set output [$instance findITerm [expr {[$instance findITerm X] ne "NULL" ? "X" : "Y"}]]
        set net [$output getNet]
        if {$net ne "NULL" && [$net getITermCount] > 1} continue
        delete_instance [$instance getName]
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set again 1
    }
}
puts "SRAM taps: $taps; tree cells without loads removed: $removed"
adopt_cells $known_cells
detailed_placement
estimate_parasitics -placement

# Report each SRAM's latency against the target, and the skew over registers and SRAM pins
set sram_times {}
foreach pin $sram_pins {
    set time [latency $pin]
    require {$time ne ""} "no arrival at [get_full_name $pin]"
    lappend sram_times $time
    puts [format "SRAM clock pin %-32s %.3f ns, %+.3f ns from the target" [get_full_name $pin] $time [expr {$time - $target}]]
}
set earliest [tcl::mathfunc::min {*}$register_times {*}$sram_times]
set latest [tcl::mathfunc::max {*}$register_times {*}$sram_times]
puts [format "SRAM clock pins %.3f to %.3f ns against a target of %.3f ns; registers %.3f to %.3f ns; skew %.3f ns" \
    [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] $target \
    [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times] [expr {$latest - $earliest}]]

# Repair again with the SRAMs on their taps, and write the layout
report_scenes "After the SRAM taps"
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
adopt_cells $known_cells
detailed_placement
estimate_parasitics -placement
report_scenes "After repair with the SRAM taps"

write_db $build/cts/xpic.odb
