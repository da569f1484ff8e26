# Release 1.1 metal-only ECO

# The routed database of release 1.0 takes the two changes of release 1.1 on metal and vias alone: no
# cell is added, removed, moved or resized. Spare cells are taken from the clusters that detailed
# placement left, the nearest free one of each kind to the pins that it serves.
source flow/scenes.tcl
set ::clock_tree_built 1
set start build/final
set output $build/eco
file mkdir $output
read_corners
read_db $start/xpic.odb
define_scenes $modes
apply_tool_settings
add_sram_hold_margin
set block [ord::get_db_block]

# Find an instance, a net or a pin by name, or stop
proc instance {name} {
    set found [[ord::get_db_block] findInst $name]
    require {$found ne "NULL"} "no instance $name"
    return $found
}
proc net {name} {
    set found [[ord::get_db_block] findNet $name]
    require {$found ne "NULL"} "no net $name"
    return $found
}
proc pin {name pin} {
    set found [[instance $name] findITerm $pin]
    require {$found ne "NULL"} "no pin $pin on $name"
    return $found
}

# Note every net whose pins change, to route it again
set touched {}
set held_nets {}
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# Move a pin onto a net. A spare and its tie net are dont_touch, which the edit lifts for itself alone.
proc reconnect {name pin_name net} {
    set term [pin $name $pin_name]
    set instance [$term getInst]
    set old [$term getNet]
    set held [$instance isDoNotTouch]
    $instance setDoNotTouch 0
    foreach wire [list $old $net] {
        if {$wire ne "NULL" && [$wire isDoNotTouch]} {
            $wire setDoNotTouch 0
            dict set ::held_nets [$wire getName] $wire
        }
    }
    if {$old ne "NULL"} {
        touch $old
        $term disconnect
    }
    $term connect $net
    $instance setDoNotTouch $held
    touch $net
    puts "ECO: $name/$pin_name from [expr {$old eq "NULL" ? "none" : [$old getName]}] to [$net getName]"
}

# Make a net for a spare's output
proc new_net {name} {
    require {[[ord::get_db_block] findNet $name] eq "NULL"} "net $name exists already"
    set made [odb::dbNet_create [ord::get_db_block] $name]
    $made setSigType SIGNAL
    return $made
}

# Centre of a set of pins, in microns
proc centre {pins} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach {name pin_name} $pins {
        set box [[instance $name] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set count [expr {[llength $pins] / 2}]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Take the nearest free spare of a kind to the given pins. A spare is free while every input of it is
# on its cluster's tie net.
set taken {}
proc take_spare {kind pins} {
    global taken
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [centre $pins] x y
    set best ""
    foreach instance [[ord::get_db_block] getInsts] {
        set name [$instance getName]
        if {![string match "spare_*_${kind}_*" $name] || [dict exists $taken $name]} continue
        set free 1
        foreach term [$instance getITerms] {
            if {![$term isInputSignal]} continue
            if {![string match "spare_*_low_*" [[$term getNet] getName]]} {
                set free 0
            }
        }
        if {!$free} continue
        set box [$instance getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $name $distance]
        }
    }
    require {$best ne ""} "no free $kind spare"
    lassign $best name distance
    dict set taken $name [list $kind [format %.1f $distance]]
    puts [format "ECO: took %s, %.1f um from the pins that it serves" $name $distance]
    return $name
}

# List the loads of a flop's output that are not on its scan chain. A chain goes on from the output to
# the next flop's scan input, directly or through hold buffers.
proc functional_loads {flop} {
    set loads {}
    foreach term [[[pin $flop Q] getNet] getITerms] {
        set name [[$term getInst] getName]
        if {$name eq $flop || ![$term isInputSignal]} continue
        if {![on_chain $term]} {
            lappend loads $name [[$term getMTerm] getName]
        }
    }
    return $loads
}
proc on_chain {term} {
    set pin_name [[$term getMTerm] getName]
    if {$pin_name eq "SCD"} {
        return 1
    }
    set instance [$term getInst]
    if {![string match "hold*" [$instance getName]]} {
        return 0
    }
    foreach output [$instance getITerms] {
        if {![$output isOutputSignal]} continue
        foreach next [[$output getNet] getITerms] {
            if {[$next isInputSignal] && ![on_chain $next]} {
                return 0
            }
        }
    }
    return 1
}

# Time the paths through the changed registers and gates in every mode at both corners, setup and hold,
# with the parasitics that were read last
proc report_touched {label} {
    global signoff_modes report_pins
    puts "$label: worst slack through the changed pins, setup and hold (ns)"
    foreach through $report_pins {
        foreach mode $signoff_modes {
            foreach corner {slow fast} {
                set row [list $through ${mode}_$corner]
                foreach side {max min} {
                    set paths [find_timing_paths -through [get_pins $through] -path_delay $side -scenes ${mode}_$corner -group_path_count 1]
                    lappend row [expr {[llength $paths] ? [format %.3f [expr {1e9 * [[lindex $paths 0] slack]}]] : "untimed"}]
                }
                puts [format "  %-44s %-14s %8s %8s" {*}$row]
            }
        }
    }
}

# Time the start layout with its own parasitics
read_corners_parasitics $start/xpic.spef $modes
set report_pins {}
for {set channel 0} {$channel < 8} {incr channel} {
    lappend report_pins "u_regs.chan_freeze\\\[$channel\\\]\$_DFFE_PP0P_/D" "u_regs.chan_freeze\\\[$channel\\\]\$_DFFE_PP0P_/Q"
}
lappend report_pins "u_tap.data_shift\\\[28\\\]\$_DFFE_PP_/D" "u_tap.data_shift\\\[29\\\]\$_DFFE_PP_/D"
report_touched "Release 1.0"

# Open an incremental routing session before the first edit
global_route -start_incremental

# CR-1: each chan_freeze flop holds the complement of its bit, as synthesis stores a register that
# resets to 1, so that its reset to 0 reads as freeze 1. Where synthesis drove the flop's D pin through
# an inverter, that inverter moves to the output: D takes the inverter's input, and the inverter drives
# the functional loads from Q. Elsewhere one spare inverter goes in front of D and one behind Q. The scan
# chain stays on Q, so the chain holds the complement of freeze, and its order and length stay.
for {set channel 0} {$channel < 8} {incr channel} {
    set flop "u_regs.chan_freeze\[$channel\]\$_DFFE_PP0P_"
    set loads [functional_loads $flop]
    set d_net [[pin $flop D] getNet]
    set driver [$d_net getFirstOutput]
    set q_net [[pin $flop Q] getNet]
    if {[[[$driver getInst] getMaster] getName] in {sg13g2_inv_1 sg13g2_inv_2} && [llength [$d_net getITerms]] == 2} {
        set inverter [[$driver getInst] getName]
        set input [[pin $inverter A] getNet]
        reconnect $flop D $input
        reconnect $inverter A $q_net
        foreach {name pin_name} $loads {
            reconnect $name $pin_name $d_net
        }
    } else {
        set front [take_spare inv [list $flop D]]
        set behind [take_spare inv [list $flop Q {*}$loads]]
        set front_net [new_net "eco_freeze_${channel}_next"]
        set behind_net [new_net "eco_freeze_${channel}"]
        reconnect $front A $d_net
        reconnect $front Y $front_net
        reconnect $flop D $front_net
        reconnect $behind A $q_net
        reconnect $behind Y $behind_net
        foreach {name pin_name} $loads {
            reconnect $name $pin_name $behind_net
        }
    }
}

# CR-2: IDCODE bit 28 goes from 1 to 0 and bit 29 from 0 to 1. Synthesis loads bit 28's 1 through the
# term capture AND select_idcode of its capture gate, so that term's select_idcode pin is tied low. Bit 29
# gains the same term: three spares form NOT(value OR (capture AND select_idcode)) from the inverted
# value that its capture gate took before.
set bit_28_gate [[[[pin "u_tap.data_shift\[28\]\$_DFFE_PP_" D] getNet] getFirstOutput] getInst]
set bit_28_capture [[[[pin [$bit_28_gate getName] B1] getNet] getFirstOutput] getInst]
set capture_net [[pin [$bit_28_capture getName] B1] getNet]
set select_net [[pin [$bit_28_capture getName] B2] getNet]
require {[[$bit_28_capture getMaster] getName] eq "sg13g2_a221oi_1"} "bit 28's capture gate is [[$bit_28_capture getMaster] getName]"
set bit_29_gate [[[[pin "u_tap.data_shift\[29\]\$_DFFE_PP_" D] getNet] getFirstOutput] getInst]
set bit_29_value [[pin [$bit_29_gate getName] A1] getNet]
set nand_select [take_spare nand [list [$bit_28_capture getName] B1 [$bit_28_capture getName] B2]]
set nand_value [take_spare nand [list [$bit_29_gate getName] A1]]
set inverter_value [take_spare inv [list [$bit_29_gate getName] A1]]
set low_net [[pin $nand_select A] getNet]
set select_n_net [new_net eco_idcode_capture_n]
set value_net [new_net eco_idcode_29_value]
set value_n_net [new_net eco_idcode_29_value_n]
reconnect [$bit_28_capture getName] B2 $low_net
reconnect $nand_select A $capture_net
reconnect $nand_select B $select_net
reconnect $nand_select Y $select_n_net
reconnect $nand_value A $bit_29_value
reconnect $nand_value B $select_n_net
reconnect $nand_value Y $value_net
reconnect $inverter_value A $value_net
reconnect $inverter_value Y $value_n_net
reconnect [$bit_29_gate getName] A1 $value_n_net

# Keep the spares' tie nets dont_touch again
dict for {name wire} $held_nets {
    $wire setDoNotTouch 1
}

# Record the spares taken
set channel [open $output/spares_taken.txt w]
puts $channel "# instance kind distance_um"
dict for {name entry} $taken {
    puts $channel "$name [join $entry]"
}
close $channel

# Route the touched nets again on Metal2 and Metal3 alone. The old wires of six of them ran partly on
# Metal4, so taking them off changes Metal4 and Via3 by removals, and Via4 and above keep their masks.
set names {}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend names $name
}
require {[info exists ::env(ECO_HOOK)]} "ECO_HOOK names no file of the layout tool's layer rule"
source $::env(ECO_HOOK)
route_on_layers $names Metal2 Metal3
set channel [open $output/nets_rerouted.txt w]
puts $channel [join [lsort $names] \n]
close $channel
puts "ECO: [llength $names] nets to route again"
global_route -end_incremental
detailed_route -output_drc $output/drc.rpt -droute_end_iter 64 -verbose 1 -bridge_antennas
check_antennas

write_db $output/xpic.odb
write_def $output/xpic.def

# Time the ECO layout with the flow's extraction
extract_corners $output/xpic.spef
read_corners_parasitics $output/xpic.spef $modes
report_touched "Release 1.1"
report_scenes "Release 1.1, extracted"
