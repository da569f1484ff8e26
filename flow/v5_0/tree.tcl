# Clock tree, release 5.0: release 3.0's tree, with branches in the turned channels

source flow/scenes.tcl
open_scenes dplace func
apply_tool_settings

# Take off the latency that the constraints expect before the tree, which would hide the tree from the
# timer, by running the same file with each setting undone
rename set_clock_latency set_clock_latency_kept
proc set_clock_latency {value objects} {
    unset_clock_latency $objects
}
source constraints/v5_0/expected_latency.sdc
rename set_clock_latency {}
rename set_clock_latency_kept set_clock_latency
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
set core [$block getCoreArea]
set centre_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]

# Find the channels: two macros of the same length that stand side by side, turned, with their pin
# edges facing, or one above the other, and the gap between them
proc macro_box {instance} {
    set box [$instance getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap instance [$block getInsts] { if {[[$instance getMaster] isBlock]} { set instance } else continue }]]
set channels {}
set paired {}
foreach first $macros {
    if {[dict exists $paired $first]} continue
    lassign [macro_box $first] ax0 ay0 ax1 ay1
    foreach second $macros {
        if {$second eq $first || [dict exists $paired $second]} continue
        lassign [macro_box $second] bx0 by0 bx1 by1
        if {abs($ay0 - $by0) < 1.0 && abs($ay1 - $by1) < 1.0 && min(abs($bx0 - $ax1), abs($ax0 - $bx1)) < 250.0} {
            set box [list [expr {min($ax1, $bx1)}] $ay0 [expr {max($ax0, $bx0)}] $ay1]
        } elseif {abs($ax0 - $bx0) < 1.0 && min(abs($by0 - $ay1), abs($ay0 - $by1)) < 250.0} {
            set box [list $ax0 [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
        } else {
            continue
        }
        regexp {^u_(.*)_(\d+)\.u_sram$} [$first getName] -> kind one
        regexp {_(\d+)\.u_sram$} [$second getName] -> two
        lappend channels [list ${kind}_$one$two {*}$box]
        dict set paired $first 1
        dict set paired $second 1
        break
    }
}
require {[llength $channels] == 7} "found [llength $channels] macro pairs, not 7"

# A sink belongs to a channel when it lies in the gap between the pair, or at most 20 um beyond it
proc branch_at {x y} {
    foreach channel $::channels {
        lassign $channel name x0 y0 x1 y1
        if {$x >= $x0 - 20.0 && $x <= $x1 + 20.0 && $y >= $y0 - 20.0 && $y <= $y1 + 20.0} {
            return $name
        }
    }
    return central
}
proc pin_location {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        lassign [[$term getInst] getLocation] x y
    }
    list [microns $x] [microns $y]
}
proc pin_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Sort the loads of core_clk: registers and macro clock pins are sinks of their branch, and the
# registers behind the netlist's clock inverters are falling sinks. A clock gate, rising or falling,
# stays a sink of the trunk, whose build balances the gate's own tree, built first, against the
# branches. At the leaves of a branch a gate's registers would come 0.75 ns after the others.
proc is_clock_gate {instance} {
    string match sg13g2_*lgcp_* [[$instance getMaster] getName]
}
set root [[$block findBTerm core_clk] getNet]
set sinks {}
set falling {}
set falling_gates {}
set gated_nets {}
set inverters {}
foreach term [$root getITerms] {
    set instance [$term getInst]
    set master [$instance getMaster]
    if {[string match sg13g2_inv_* [$master getName]]} {
        set output [[$instance findITerm Y] getNet]
        foreach load [$output getITerms] {
            if {[$load isOutputSignal]} continue
            if {[is_clock_gate [$load getInst]]} {
                lappend falling_gates $load
            } elseif {[[[$load getInst] getMaster] isSequential]} {
                dict lappend falling [branch_at {*}[pin_location $load]] $load
            }
        }
        lappend inverters $instance
    } elseif {![is_clock_gate $instance]} {
        dict lappend sinks [branch_at {*}[pin_location $term]] $term
    }
}

# Give each falling clock gate an inverter of its own beside it, on the trunk
set gate_inverters 0
foreach load $falling_gates {
    set name clock_invert_gate_[incr gate_inverters]
    make_instance $name sg13g2_inv_2
    make_net ${name}_out
    disconnect_pin [[$load getNet] getName] [pin_name $load]
    connect_pin ${name}_out $name/Y
    connect_pin ${name}_out [pin_name $load]
    connect_pin core_clk $name/A
    place_inst -name $name -location [pin_location $load]
}
puts "Falling clock gates: $gate_inverters with inverters of their own"

# Give the falling sinks leaf inverters, one for each group of up to eight neighbours, so that they
# join their branch's tree and are balanced with it. One inverter for all of them would get a tree of
# its own, which the tree builder does not balance against the rest.
set inverter_count 0
dict for {branch loads} $falling {
    set free [lmap load $loads { list $load {*}[pin_location $load] }]
    while {[llength $free]} {
        lassign [lindex $free 0] seed seed_x seed_y
        set ranked [lsort -real -index 0 [lmap entry $free {
            lassign $entry load x y
            list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] {*}$entry
        }]]
        set group [lrange $ranked 0 7]
        set free [lmap entry [lrange $ranked 8 end] { lrange $entry 1 end }]
        set name clock_invert_[incr inverter_count]
        make_instance $name sg13g2_inv_2
        make_net ${name}_out
        connect_pin ${name}_out $name/Y
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $group {
            lassign $entry distance load x y
            set pin [pin_name $load]
            disconnect_pin [[$load getNet] getName] $pin
            connect_pin ${name}_out $pin
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        place_inst -name $name -location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        connect_pin core_clk $name/A
        dict lappend sinks $branch [$block findITerm $name/A]
    }
}
foreach instance $inverters {
    if {[[[$instance findITerm Y] getNet] getITermCount] <= 1} {
        delete_instance [$instance getName]
    }
}
puts "Falling sinks: $inverter_count leaf inverters"

# Find the gated clocks: every clock gate's output, behind the rising or the falling clock
foreach instance [$block getInsts] {
    if {![is_clock_gate $instance]} continue
    set output [[$instance findITerm GCLK] getNet]
    if {$output ne "NULL" && [$output getITermCount] > 1} {
        lappend gated_nets [$output getName]
    }
}
puts "Gated clocks: [llength $gated_nets]"

# Put each branch's head at the middle of its channel, and the central branch's at the middle of its sinks
set heads {}
foreach channel [concat $channels {{central 0 0 0 0}}] {
    lassign $channel name x0 y0 x1 y1
    set terms [expr {[dict exists $sinks $name] ? [dict get $sinks $name] : {}}]
    if {![llength $terms]} continue
    if {$name eq "central"} {
        set x 0.0
        set y 0.0
        foreach term $terms {
            lassign [pin_location $term] term_x term_y
            set x [expr {$x + $term_x / [llength $terms]}]
            set y [expr {$y + $term_y / [llength $terms]}]
        }
    } else {
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
    }
    make_instance clock_head_$name sg13g2_buf_8
    make_net clock_$name
    connect_pin core_clk clock_head_$name/A
    connect_pin clock_$name clock_head_$name/X
    place_inst -name clock_head_$name -location [list $x $y]
    foreach term $terms {
        set pin [pin_name $term]
        disconnect_pin core_clk $pin
        connect_pin clock_$name $pin
    }
    lappend heads clock_$name
    puts [format "Branch %-10s %5d sinks, head at (%.1f, %.1f)" $name [llength $terms] $x $y]
}
detailed_placement

# Build the trees bottom up: behind the clock gates, then each branch, then the trunk from the
# south-centre port to the heads, which the builder balances with the branches' delays below them.
# IHP's fanout limit of 8 binds the clock nets too.
set_cts_config -sink_clustering_size 8
# Let the leaves aim at a clock slew of up to 0.2 ns at slow, against the stock pace of 0.09 ns. The
# sign-off bounds clock slew at 150 ps at the typical corner, where the slow corner's 0.2 ns reads about
# half as much.
set_max_transition -clock_path 0.2 [all_clocks]
if {[llength $gated_nets]} {
    clock_tree_synthesis -clk_nets $gated_nets -apply_ndr none -max_skew 0.15
}
clock_tree_synthesis -clk_nets $heads -apply_ndr none -max_skew 0.2

# Split the loads of a head that drives more than eight, which the builder can leave at the top of a
# small branch, among buffers that each drive eight at most, neighbours together
foreach net $heads {
    set loads [lsort -real -index 1 [lmap pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        list [get_full_name $pin] {*}[pin_location [$block findITerm [get_full_name $pin]]]
    }]]
    set groups [expr {([llength $loads] + 7) / 8}]
    if {$groups < 2} continue
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set part [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $part { lindex $load 1 }]] / [llength $part]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $part { lindex $load 2 }]] / [llength $part]}]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $part { lindex $load 0 }] \
            -location [list $x $y] -buffer_name ${net}_split -net_name ${net}_split
    }
    puts "Split [llength $loads] loads of $net among $groups buffers"
}
detailed_placement
clock_tree_synthesis -clk_nets core_clk -apply_ndr full -max_skew 0.25
# Size down the leaves of the clock trees. The trunk's build sizes every cell of the tree below it for
# the largest load, which gave 1,127 leaf and branch cells of 45 um2 in release 1.0. Each leaf takes
# the smallest of the 4, 8 and 16 sizes that keeps the slew at its registers under 0.15 ns at slow.
proc clock_leaves {} {
    set leaves {}
    foreach instance [[ord::get_db_block] getInsts] {
        if {![regexp {^(clkbuf|clock_)} [$instance getName]]} continue
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$instance getMaster] getName]]} continue
        set sinks {}
        foreach term [$instance getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            foreach load [[$term getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                set master [[$load getInst] getMaster]
                if {![$master isBlock] && ![$master isSequential]} {
                    set sinks {}
                    break
                }
                lappend sinks [$load getName]
            }
        }
        if {[llength $sinks]} {
            lappend leaves [list $instance $sinks]
        }
    }
    return $leaves
}
proc worst_slew {pins} {
    set worst 0.0
    foreach name $pins {
        foreach edge {rise fall} {
            set slew [get_property [get_pins $name] slew_max_$edge]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}
set leaf_slew 0.15
set pending [clock_leaves]
foreach size {4 8 16} {
    foreach leaf $pending {
        set instance [lindex $leaf 0]
        regexp {^sg13g2_(buf|inv)_} [[$instance getMaster] getName] -> kind
        $instance swapMaster [[ord::get_db] findMaster sg13g2_${kind}_$size]
    }
    estimate_parasitics -placement
    set missing {}
    foreach leaf $pending {
        if {[worst_slew [lindex $leaf 1]] > $leaf_slew} {
            lappend missing $leaf
        }
    }
    puts "Clock leaves of size $size: [expr {[llength $pending] - [llength $missing]}]"
    set pending $missing
}
# Split a leaf that still misses at size 16: its sinks more than 150 um away go in groups of neighbours
# within 150 um to buffers of their own beside them
foreach leaf $pending {
    lassign $leaf instance sinks
    lassign [$instance getLocation] leaf_x leaf_y
    set far {}
    foreach pin $sinks {
        lassign [pin_location [$block findITerm $pin]] x y
        if {abs($x - [microns $leaf_x]) + abs($y - [microns $leaf_y]) > 150.0} {
            lappend far [list $pin $x $y]
        }
    }
    set part 0
    while {[llength $far]} {
        lassign [lindex $far 0] seed seed_x seed_y
        set group {}
        set rest {}
        foreach entry $far {
            lassign $entry pin x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= 150.0} {
                lappend group $entry
            } else {
                lappend rest $entry
            }
        }
        set far $rest
        set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / [llength $group]}]
        set name "[$instance getName]_split[incr part]"
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap entry $group { lindex $entry 0 }] -location [list $x $y] \
            -buffer_name $name -net_name $name
    }
    puts [format "Split clock leaf %s: its far sinks on %d buffers of their own" [$instance getName] $part]
}
estimate_parasitics -placement
set missing {}
foreach leaf $pending {
    if {[worst_slew [lindex $leaf 1]] > $leaf_slew} {
        lappend missing [[lindex $leaf 0] getName]
    }
}
require {[llength $missing] == 0} "clock leaves miss a slew of $leaf_slew ns at size 16 after a split: $missing"
detailed_placement

set root [lindex [get_cells -of_objects [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]] 0]
puts "Root [get_full_name $root] ([get_property $root ref_name]) at ([join [lmap value [[$block findInst [get_full_name $root]] getLocation] { format %.1f [microns $value] }] {, }])"

# Build the bus and TAP clocks' trees
clock_tree_synthesis -clk_nets {fabric_clk tap_tck} -apply_ndr none -max_skew 0.15

# Time the ports against the tree, as the sign-off does, in every mode
set ::clock_tree_built 1
define_scenes $modes
estimate_parasitics -placement
report_scenes "After the tree"
report_clock_latency -scenes func_slow
report_clock_skew -scenes func_slow

# Repair setup, then hold with a margin
add_sram_hold_margin
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
estimate_parasitics -placement
report_scenes "After repair"
