# Placed timing of one mode at the slow corner, with ideal clocks

source flow/design.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
read_libraries
read_db build/$stage/xpic.odb
read_sdc constraints/$mode.sdc
set_wire_values
estimate_parasitics -placement

# Summarize, then list the ten worst endpoints and their paths
set report build/$stage/timing_$mode.rpt
puts [format "%-8s WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns" $mode [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} >> $report
