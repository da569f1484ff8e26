# Timing ECO on the routed layout

source flow/scenes.tcl
set ::clock_tree_built 1
open_scenes route $modes
apply_tool_settings
add_sram_hold_margin
set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules
set limit [expr {[info exists ::env(ROUTE_SECONDS)] ? [list -droute_time_limit $::env(ROUTE_SECONDS)] : {}}]

# Read the parasitics that a sign-off run extracted from this layout, one file for each corner, when
# SIGNOFF_PARASITICS names its folder, so that the repair sees what the sign-off saw. Else extract them.
if {[info exists ::env(SIGNOFF_PARASITICS)]} {
    foreach mode $modes {
        foreach corner {slow fast} {
            read_spef -corner ${mode}_$corner [lindex [glob $::env(SIGNOFF_PARASITICS)/${corner}*.spef] 0]
        }
    }
} else {
    extract_parasitics -for_timing -ext_model_file $rules
}
report_scenes "Routed"

# Take the cells' places and sizes, to find the nets that a round touches
proc cell_states {} {
    set states {}
    foreach instance [[ord::get_db_block] getInsts] {
        dict set states [$instance getName] [list {*}[$instance getLocation] [[$instance getMaster] getName]]
    }
    return $states
}

# Run repair rounds until setup and hold are met in every scene, three at most. Each round frees the rows
# of fill, repairs on the routed parasitics, places only the new and resized cells, and routes again the
# nets whose pins changed or moved. Setup keeps 0.2 ns in hand, because the sign-off's slow corner takes
# the extraction rules' capacitance times 1.12, where the flow takes it as it stands: a long wire into
# a weight channel read 0.163 ns here and -0.006 ns at sign-off.
set setup_margin 0.2
set hold_margin 0.03
for {set round 1} {$round <= 3} {incr round} {
    set missing 0
    foreach scene [sta::scenes] {
        if {1e9 * [sta::worst_slack_scene $scene max] < $setup_margin || [sta::worst_slack_scene $scene min] < 0} {
            incr missing
        }
    }
    set limits [expr {[sta::max_slew_check_slack] < 0 || [sta::max_capacitance_check_slack] < 0 || [sta::max_fanout_check_slack] < 0}]
    if {!$missing && !$limits} break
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
    detailed_route -output_drc $build/eco/drc_$round.rpt -droute_end_iter 64 -verbose 1 {*}$limit
    if {[llength [repair_antennas sg13g2_antennanp -ratio_margin 30]]} {
        detailed_route -output_drc $build/eco/drc_$round.rpt -droute_end_iter 64 -verbose 1 {*}$limit
    }
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    extract_parasitics -for_timing -ext_model_file $rules
    report_scenes "ECO round $round"
}
check_antennas
check_placement

write_db $build/eco/xpic.odb
