# Routing, release 5.0

source flow/scenes.tcl
set ::clock_tree_built 1
open_scenes cts $modes
apply_tool_settings
add_sram_hold_margin
set block [ord::get_db_block]

# Check the tracks that the floorplan made on the cells' grid, 0.48 um across and 0.42 um up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    require {$grid ne "NULL"} "$layer has no tracks"
    lassign [$grid getGridPatternX 0] origin count step
    require {$step == 480} "$layer tracks are [expr {$step / 1000.0}] um apart across"
    lassign [$grid getGridPatternY 0] origin count step
    require {$step == 420} "$layer tracks are [expr {$step / 1000.0}] um apart up"
}

# Route signals and clocks on Metal2 to Metal5, below the grid's TopMetal1 straps
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Keep capacity back for detailed routing where the cells' pins crowd Metal2. Metal3 and Metal5 carry
# every channel's nets out through its mouth, so they keep most of theirs.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route globally, with no overflow allowed. ROUTE_OVERFLOW=allow lets a layout that still overflows go
# on to detailed routing, so that the best routed database can be handed on and judged.
set overflow [expr {[info exists ::env(ROUTE_OVERFLOW)] && $::env(ROUTE_OVERFLOW) eq "allow" ? "-allow_congestion" : ""}]
global_route {*}$overflow -congestion_report_file $build/route/congestion.rpt -verbose

# Repair timing on the global routes
estimate_parasitics -global_routing
report_scenes "Global route"
repair_design
repair_timing -setup -setup_margin 0.03
repair_timing -hold -hold_margin 0.05

# Legalize the new and resized cells, and route again the nets that legalizing moved
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes "Global route, repaired"

# Free the port nets for antenna repair while it runs. Detailed placement keeps repair off them, and the
# ports behind the west column and at the north edge reach their buffers over long Metal5 wires, whose
# antenna faults repair would otherwise leave.
proc port_nets {} {
    set nets {}
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net isDoNotTouch]} {
            lappend nets $net
        }
    }
    return $nets
}
proc repair_port_antennas {} {
    set nets [port_nets]
    foreach net $nets {
        $net setDoNotTouch 0
    }
    set repaired [repair_antennas sg13g2_antennanp -ratio_margin 30]
    foreach net $nets {
        $net setDoNotTouch 1
    }
    return $repaired
}

# Repair antenna violations with diodes on the global routes
repair_port_antennas
check_antennas

# Fill the rows before detailed routing, with plain fill cells only: the decap cells break rule M1.b
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Route in detail. ROUTE_SECONDS bounds the time of a route that cannot close.
set limit [expr {[info exists ::env(ROUTE_SECONDS)] ? [list -droute_time_limit $::env(ROUTE_SECONDS)] : {}}]
detailed_route -output_drc $build/route/drc.rpt -droute_end_iter 64 -verbose 1 {*}$limit

# Repair the antennas that the routed wires still break, with diodes in place of fill, and route again.
# A long Metal5 wire from an input port to its buffer broke the rule after one pass.
remove_fillers
if {[llength [repair_port_antennas]]} {
    detailed_route -output_drc $build/route/drc.rpt -droute_end_iter 64 -verbose 1 {*}$limit
}
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas

write_db $build/route/xpic.odb
write_def $build/route/xpic.def

# Time the routed layout on the flow's extraction
extract_corners $build/route/xpic.spef -allow_connection_faults
read_corners_parasitics $build/route/xpic.spef $modes
report_scenes "Detailed route, extracted"
