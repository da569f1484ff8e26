# Timing ECO on the routed layout

# One repair round on the layout that ECO_INPUT names (a stage folder under build), timed with the
# parasitics that the sign-off extracted from it (SIGNOFF_PARASITICS), written to ECO_OUTPUT. Without
# SIGNOFF_PARASITICS the round is timed with the flow's own extraction, which reads setup slack within
# about 0.1 ns of the sign-off's, so the round that finds timing met must still read the sign-off's.
source flow/scenes.tcl
set ::clock_tree_built 1
set round $::env(ECO_ROUND)
open_scenes $::env(ECO_INPUT) $modes
apply_tool_settings
add_sram_hold_margin
set block [ord::get_db_block]
set output $build/$::env(ECO_OUTPUT)
file mkdir $output
set limit [expr {[info exists ::env(ROUTE_SECONDS)] ? [list -droute_time_limit $::env(ROUTE_SECONDS)] : {}}]

# Read the sign-off's parasitics, one file for each corner, or extract the layout
if {[info exists ::env(SIGNOFF_PARASITICS)]} {
    foreach mode $modes {
        foreach corner {slow fast} {
            read_spef -corner ${mode}_$corner [lindex [glob $::env(SIGNOFF_PARASITICS)/${corner}*.spef] 0]
        }
    }
    report_scenes "ECO round $round, as the sign-off extracts it"
} else {
    extract_corners $output/parasitics.spef -allow_connection_faults
    read_corners_parasitics $output/parasitics.spef $modes
    report_scenes "ECO round $round, as the flow extracts it"
}

# Take the cells' places and sizes, to find the nets that a round touches
proc cell_states {} {
    set states {}
    foreach instance [[ord::get_db_block] getInsts] {
        dict set states [$instance getName] [list {*}[$instance getLocation] [[$instance getMaster] getName]]
    }
    return $states
}

# Stop when setup keeps its margin and hold is met in every scene, and the limits hold. Else free the
# rows of fill, repair, place only the new and resized cells, and route again the nets whose pins
# changed or moved.
set setup_margin 0.05
set hold_margin 0.03
set missing 0
foreach scene [sta::scenes] {
    if {1e9 * [sta::worst_slack_scene $scene max] < $setup_margin || [sta::worst_slack_scene $scene min] < 0} {
        incr missing
    }
}
set limits [expr {[sta::max_slew_check_slack] < 0 || [sta::max_capacitance_check_slack] < 0 || [sta::max_fanout_check_slack] < 0}]
if {!$missing && !$limits} {
    puts "ECO round $round: met, nothing to repair"
    write_db $output/xpic.odb
    write_def $output/xpic.def
    exit
}
puts "ECO round $round: $missing scenes miss timing, limits [expr {$limits ? "missed" : "met"}]"
set before [cell_states]
remove_fillers
global_route -start_incremental
repair_design -max_wire_length 600
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Place the new and resized cells, and keep every other cell where it stands
set locked {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$instance getLocation] [[$instance getMaster] getName]]
        && [$instance getPlacementStatus] eq "PLACED"} {
        $instance setPlacementStatus LOCKED
        lappend locked $instance
    }
}
detailed_placement
foreach instance $locked {
    $instance setPlacementStatus PLACED
}

# Take the wires off every net on a new, moved or resized cell
set touched {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$instance getLocation] [[$instance getMaster] getName]]} continue
    foreach term [$instance getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO round $round: [dict size $touched] nets to route again"
global_route -end_incremental

# Route, repair antennas, fill and connect the new cells
detailed_route -output_drc $output/drc.rpt -droute_end_iter 64 -verbose 1 {*}$limit
if {[llength [repair_antennas sg13g2_antennanp -ratio_margin 30]]} {
    detailed_route -output_drc $output/drc.rpt -droute_end_iter 64 -verbose 1 {*}$limit
}
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas
check_placement

write_db $output/xpic.odb
write_def $output/xpic.def
