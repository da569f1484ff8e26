# Scan stitching by location, release 5.0

source flow/design.tcl
open_stage place
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 16

# Sort the scan flops by clock and active edge.
# A falling-edge flop is a rising-edge cell behind an inverted clock, which the timer knows by its edge.
set domain {}
foreach clock {core_clk fabric_clk tap_tck} {
    foreach {edge option} {fall -fall_clock rise -rise_clock} {
        foreach cell [all_registers -cells $option [get_clocks $clock]] {
            set instance [sta::sta_to_db_inst $cell]
            if {[string match sg13g2_sdf* [[$instance getMaster] getName]]} {
                dict set domain $instance [list $clock $edge]
            }
        }
    }
}
set flops {}
foreach instance [$block getInsts] {
    if {[string match sg13g2_sdf* [[$instance getMaster] getName]]} {
        require {[dict exists $domain $instance]} "[$instance getName] has no clock"
        lappend flops $instance
    }
}
puts "Scan flops: [llength $flops]"

# Find the first stages of synchronizers: flops that take their data from a flop of another clock, or from
# a constant, as a reset synchronizer does, through buffers and inverters. No chain may end on one.
proc first_stage {instance} {
    set net [[$instance findITerm D] getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match sg13g2_tie* $master]} { return 1 }
        if {[dict exists $::domain $source]} {
            return [expr {[lindex [dict get $::domain $source] 0] ne [lindex [dict get $::domain $instance] 0]}]
        }
        if {![regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} { return 0 }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# Order each group along a serpentine of 35 um bands, west to east and back, from south to north
set band [expr {35.0 * $dbu}]
proc serpentine {instances} {
    set keyed {}
    foreach instance $instances {
        lassign [$instance getLocation] x y
        set row [expr {int($y / $::band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $instance]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Lay out one sequence of every flop along the serpentine, so that each chain takes a stretch of bands
# across the core. Within a chain the groups follow in this order, falling-edge groups first, so that the
# falling-edge flops lead, and neighbouring groups share a clock where they can.
set order {{tap_tck fall} {fabric_clk fall} {core_clk fall} {core_clk rise} {fabric_clk rise} {tap_tck rise}}
foreach group $order {
    set count 0
    foreach instance $flops {
        if {[dict get $domain $instance] eq $group} {
            incr count
        }
    }
    puts [format "%-10s %-4s %6d flops" {*}$group $count]
}
set sequence [serpentine $flops]

# Cut the sequence into chains whose lengths differ by one flop at most
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {[llength $sequence] / $chain_count + ($chain < [llength $sequence] % $chain_count)}]
    set stretch [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length

    # Sort the chain's flops by group, keeping each group's serpentine order
    set members {}
    foreach group $order {
        foreach flop $stretch {
            if {[dict get $domain $flop] eq $group} {
                lappend members $flop
            }
        }
    }

    # Move a synchronizer's first stage away from the end of the chain and from the end of each clock
    # domain in it, where a lockup latch would follow. A first stage must feed its second stage alone.
    for {set index 0} {$index < [llength $members]} {incr index} {
        set flop [lindex $members $index]
        set boundary [expr {$index == [llength $members] - 1
            || [dict get $domain [lindex $members [expr {$index + 1}]]] ne [dict get $domain $flop]}]
        if {!$boundary || ![first_stage $flop]} continue
        for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
            set candidate [lindex $members $other]
            if {![first_stage $candidate] && [dict get $domain $candidate] eq [dict get $domain $flop]} break
        }
        require {$other >= 0} "chain $chain has only synchronizers before a domain change"
        set members [lreplace $members $other $other $flop]
        set members [lreplace $members $index $index $candidate]
    }
    lappend chains $members
}

# Give a pin's net, making one if the pin has none
proc pin_net {instance pin} {
    set term [$instance findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$instance getName]_$pin"]
        $term connect $net
    }
    return $net
}
proc port_net {name} {
    set port [$::block findBTerm $name]
    require {$port ne "NULL"} "no port $name"
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
    }
    return $net
}

# Gate every scan output with test_mode, so that the outputs stay low in functional mode as in the RTL
# and never show the unreset state of a chain's last flop
set test_mode_net [$block findNet "u_tap.test_mode"]
require {$test_mode_net ne "NULL"} "no net u_tap.test_mode"
set gate_master [$db findMaster sg13g2_and2_1]

# Stitch each chain from scan_in to scan_out, with a lockup latch wherever the clock changes.
# The latch is open while its launching flop's clock pin is low, so it passes the shifted bit half a
# cycle after that flop's active edge and holds it through the next domain's edge.
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set description [open build/stitch/chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    puts $description "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $members]"
    set previous NULL
    set feed [port_net "scan_in\[$chain\]"]
    set position 0
    foreach instance $members {
        if {$previous ne "NULL" && [lindex [dict get $domain $previous] 0] ne [lindex [dict get $domain $instance] 0]} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
            set tie [odb::dbInst_create $block $tie_master "scan_lockup_${chain}_${position}_tie"]
            foreach cell [list $latch $tie] {
                $cell setLocation {*}[$previous getLocation]
                $cell setPlacementStatus PLACED
            }
            [$latch findITerm D] connect $feed
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect [pin_net $tie L_HI]
            set feed [pin_net $latch Q]
            puts $description "  lockup [$latch getName] [join [dict get $domain $previous] /] -> [join [dict get $domain $instance] /]"
            incr lockups
        }
        [$instance findITerm SCD] connect $feed
        puts $description "  [incr position] [$instance getName] [join [dict get $domain $instance] /]"
        set feed [pin_net $instance Q]
        set previous $instance
    }

    # Rewire scan_out from its tie to the last flop, and drop the tie once nothing else reads it
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
        foreach term [$old getITerms] {
            odb::dbInst_destroy [$term getInst]
        }
        odb::dbNet_destroy $old
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    $gate setLocation {*}[$previous getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $feed
    [$gate findITerm B] connect $test_mode_net
    $port connect [pin_net $gate X]
}
close $description
global_connect

# Legalize the placement with the lockup latches, so that the checks see legal rows
detailed_placement
check_placement

# Report the chains
set lengths [lmap members $chains { llength $members }]
puts "Chains: $chain_count, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"
puts "Chain description: build/stitch/chains.txt"

write_db build/stitch/xpic.odb
write_verilog build/stitch/xpic.v
