# Static IR drop

source flow/design.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "dplace"}]
open_stage $stage
file mkdir build/ir

# Estimate the power from a switching activity on the inputs, until the workload's own activity is read.
# An input activity of 0.2 gives about 250 mW, likely above what the workload draws.
set activity [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : 0.2}]
set_power_activity -input -activity $activity
estimate_parasitics -placement
report_power
set power [lindex [sta::design_power [sta::cmd_scene]] 3]

# Analyze each rail fed only at its five taps, as the power grid stage placed them
set supply 1.08
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -vsrc build/pdn/$net_name.vsrc -voltage_file build/ir/$net_name.csv
}

# Report the worst drop of each rail at this power and at 1.25 times it, from the voltage files
foreach net_name {VDD VSS} {
    set file [open build/ir/$net_name.csv]
    gets $file
    set worst 0.0
    while {[gets $file line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
        set worst [expr {max($worst, $drop)}]
    }
    close $file
    puts [format "IR %s: %.1f mV, %.2f%% at %.0f mW; %.2f%% at 1.25 times (%.0f mW)" $net_name [expr {1e3 * $worst}] \
        [expr {100 * $worst / $supply}] [expr {1e3 * $power}] [expr {125 * $worst / $supply}] [expr {1.25e3 * $power}]]
}
