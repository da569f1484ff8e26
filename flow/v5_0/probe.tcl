# Global route probe, release 5.0

source flow/design.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "dplace"}]
open_stage $stage
file mkdir build/probe

# Route on the routing stage's layers, with its capacity adjustments. LAYER_ADJUSTMENT gives one
# value for every layer instead, to compare with runs made that way.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
if {[info exists ::env(LAYER_ADJUSTMENT)]} {
    set_global_routing_layer_adjustment Metal2-Metal5 $::env(LAYER_ADJUSTMENT)
} else {
    set_global_routing_layer_adjustment Metal2 0.5
    set_global_routing_layer_adjustment Metal3 0.3
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}
set report build/probe/congestion_$stage.rpt
file delete $report
global_route -allow_congestion -congestion_report_file $report -verbose

# Sum the overflow of the congested gcells, in all and by 100 um squares
set total 0
set squares {}
if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
    foreach {match overflow x y} [regexp -all -inline {congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\)} $text] {
        incr total $overflow
        dict incr squares "[expr {int($x / 100) * 100}] [expr {int($y / 100) * 100}]" $overflow
    }
}
puts "Overflow $total"
set worst [lrange [lsort -integer -decreasing -stride 2 -index 1 $squares] 0 23]
foreach {square overflow} $worst {
    puts [format "  square at %4d %4d um: %5d" {*}$square $overflow]
}

# Report the setup slack on the global routes
estimate_parasitics -global_routing
puts [format "Global route WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 5 -format end
