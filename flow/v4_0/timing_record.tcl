# Timing record of one mode at the slow corner: the failing endpoints' paths, and the worst path of
# each class of path, for flow/timing_record.py to group and split. Runs in a release's work folder on
# a stage's database, with the parasitics of a SPEF file where one is given (routed layouts) and
# estimated from the placement where not. A stage after the clock tree is timed with propagated clocks.
#
# Settings: MODE, STAGE, RECORD (output folder), SPEF (optional), CLOCK_TREE (1 after the tree)

source flow/design.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
set record $::env(RECORD)
set tree [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "1"}]
file mkdir $record

read_libraries
read_db build/$stage/xpic.odb
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc constraints/$mode.sdc
set_wire_values
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    require {[file exists $::env(SPEF)]} "no parasitics file $::env(SPEF)"
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
if {$tree} {
    set_propagated_clock [all_clocks]
}

# Summary: worst slack, total negative slack and the count of failing endpoints
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
set summary [open $record/${mode}_summary.txt w]
puts $summary "mode $mode"
puts $summary "stage $stage"
puts $summary "parasitics $parasitics"
puts $summary "clocks [expr {$tree ? {propagated} : {ideal}}]"
puts $summary [format "wns %.4f" [sta::worst_slack -max]]
puts $summary [format "tns %.4f" [sta::total_negative_slack -max]]
puts $summary "failing [llength $failing]"
close $summary

# Every failing endpoint's worst path
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 4 > $record/${mode}_failing.rpt

# The worst path of each class, failing or not. A class with no path in this mode writes an empty file.
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set gates [get_cells -filter "ref_name =~ sg13g2_*lgcp_*"]
set classes [list \
    macro_read [list -from $macros] \
    falling_launch [list -to [all_registers -fall_clock [get_clocks core_clk] -data_pins]] \
    gate_enable [list -to [get_pins -of_objects $gates -filter "direction == input && name != CLK"]] \
    transforms [list -to [get_cells {u_forward.* u_inverse.*}]] \
    weight_update [list -to [get_cells {u_weight.*}]] \
    bus_side [list -to [get_cells {u_ahb.* u_regs.*}]] \
    sram_inputs [list -to [get_pins -of_objects $macros -filter "direction == input && name !~ *CLK*"]] \
    crossings [list -from [get_clocks {fabric_clk tap_tck}] -to [get_clocks core_clk]] \
    crossings_out [list -from [get_clocks core_clk] -to [get_clocks {fabric_clk tap_tck}]] \
    stream_inputs [list -from [get_ports {in_* out_ready}]] \
    stream_outputs [list -to [get_ports {out_* in_ready}]] \
]
foreach {class options} $classes {
    report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$options \
        -format full_clock_expanded -fields {fanout cap slew} -digits 4 > $record/${mode}_class_$class.rpt
}
puts "Timing record of $mode on $stage written to $record"
