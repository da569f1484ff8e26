# Power of a layout at the workload's activity

source flow/design.tcl
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set database $::env(POWER_DATABASE)
set saif $::env(POWER_SAIF)
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "xpic_tb/dut"}]
set least_annotated [expr {[info exists ::env(POWER_MIN_ANNOTATED)] ? $::env(POWER_MIN_ANNOTATED) : 95.0}]

# Check the activity file before the long reads
require {[file exists $saif]} "no activity file $saif"
require {[file size $saif] > 0} "the activity file $saif is empty"
set channel [open $saif]
set head [read $channel 4096]
close $channel
require {[regexp {\(DURATION\s+([0-9.]+)\)} $head -> duration]} "$saif has no DURATION"
require {[regexp {\(TIMESCALE\s+([0-9.]+)\s*([munpf]?s)\)} $head -> scale unit]} "$saif has no TIMESCALE"
set to_ns [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]
puts [format "Activity of %.1f ns from %s, scope %s" [expr {$duration * $scale * $to_ns}] $saif $scope]

# Read the typical corner of the cells and SRAMs
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macro_masters {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $database

# Propagate the clocks once the layout has a tree, whose buffers the tree builder names clkbuf_*
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc constraints/func.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
puts "Clocks [expr {$::clock_tree_built ? {propagated through the tree} : {ideal, no tree yet}}]"

# Read the extracted parasitics, or estimate them from the placement. set_wire_values scales the
# capacitance by the slow corner's entry, so that entry takes the typical value for this run.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    set spef $::env(POWER_SPEF)
    require {[file exists $spef] && [file size $spef] > 0} "no parasitics in $spef"
    read_spef $spef
    puts "Parasitics from $spef"
} else {
    dict set capacitance_scale slow [dict get $capacitance_scale typ]
    set_wire_values
    estimate_parasitics -placement
    puts "Parasitics estimated from the placement"
}

# Read the activity
read_saif -scope $scope $saif

# Count the pins by the source of their activity and stop when too few come from the file
with_output_to_variable annotation {report_activity_annotation}
set pins 0
set unannotated 0
foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
        incr pins $count
        if {$source eq "unannotated"} {
            incr unannotated $count
        }
    }
}
require {$pins > 0} "the activity annotation report lists no pins"
set annotated_share [expr {100.0 * ($pins - $unannotated) / $pins}]
puts [format "ACTIVITY pins %d annotated %d unannotated %d unannotated_pct %.2f" \
    $pins [expr {$pins - $unannotated}] $unannotated [expr {100.0 - $annotated_share}]]
require {$annotated_share >= $least_annotated} \
    [format "%.2f%% of the pins take activity from %s, at least %.1f%% needed" $annotated_share $saif $least_annotated]

# Report the power by group
set report $::env(POWER_REPORT)
file mkdir [file dirname $report]
report_power -digits 4 > $report
report_power -highest_power_instances 20 -digits 4 >> $report

# Print the totals in mW: total, then sequential, combinational, clock, macro and pad, each as
# internal, switching, leakage and total
set power [sta::design_power [sta::cmd_scene]]
require {[llength $power] == 24} "design_power gave [llength $power] values, 24 expected"
set milliwatts [lmap value $power {expr {1e3 * $value}}]
lassign $milliwatts internal switching leakage total
puts [format "POWER total_mw %.3f internal_mw %.3f switching_mw %.3f leakage_mw %.4f clock_mw %.3f sequential_mw %.3f combinational_mw %.3f macro_mw %.3f unannotated_pct %.2f" \
    $total $internal $switching $leakage [lindex $milliwatts 15] [lindex $milliwatts 7] [lindex $milliwatts 11] \
    [lindex $milliwatts 19] [expr {100.0 - $annotated_share}]]
puts "Wrote $report"
