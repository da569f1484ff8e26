# Extraction against the sign-off's

source flow/scenes.tcl
set ::clock_tree_built 1
set endpoint_count 200
set difference_limit 0.05
set layout $build/final/xpic.odb
set flow_parasitics [expr {[info exists ::env(FLOW_PARASITICS)] ? $::env(FLOW_PARASITICS) : "$build/final/xpic_slow.spef"}]
set signoff_folder [expr {[info exists ::env(SIGNOFF_PARASITICS)] ? $::env(SIGNOFF_PARASITICS) : "$build/signoff/xpic/parasitics"}]
puts "CHECK setup slack of the $endpoint_count worst endpoints in func at slow, the flow's parasitics against the sign-off's, within $difference_limit ns"

# Find the inputs. The sign-off's file must be newer than the layout, or it may describe an older one.
set signoff_parasitics [glob -nocomplain $signoff_folder/slow*.spef]
require {[llength $signoff_parasitics] == 1} "no single slow corner SPEF in $signoff_folder"
foreach file [list $layout $build/final/xpic.def $flow_parasitics] {
    require {[file exists $file] && [file size $file] > 0} "$file is missing or empty"
}
require {[file mtime $signoff_parasitics] >= [file mtime $build/final/xpic.def]} "$signoff_parasitics is older than the layout"
puts "Layout $layout"
puts "Flow's parasitics $flow_parasitics"
puts "Sign-off's parasitics $signoff_parasitics"

# Time func at slow twice, one scene for each set of parasitics
read_corners
read_db $layout
read_sdc -mode func constraints/func.sdc
set libraries [list sg13g2_stdcell_slow_1p08V_125C]
foreach macro $macro_masters {
    lappend libraries ${macro}_slow_1p08V_125C
}
read_spef -name flow $flow_parasitics
read_spef -name signoff $signoff_parasitics
define_scene func_flow -mode func -liberty $libraries -spef flow
define_scene func_signoff -mode func -liberty $libraries -spef signoff

# Take the worst endpoints by the sign-off's parasitics
set ends [find_timing_paths -path_delay max -scenes func_signoff -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack]
set signoff_slack {}
foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $signoff_slack $pin] || $slack < [dict get $signoff_slack $pin]} {
        dict set signoff_slack $pin $slack
    }
}
set worst_pins [lrange [lsort -real -stride 2 -index 1 $signoff_slack] 0 [expr {2 * $endpoint_count - 1}]]
require {[llength $worst_pins] == 2 * $endpoint_count} "only [expr {[llength $worst_pins] / 2}] timed endpoints"
puts [format "Worst %d endpoints by the sign-off's parasitics, slack %.3f to %.3f ns" $endpoint_count [lindex $worst_pins 1] [lindex $worst_pins end]]

# Time the same endpoints with the flow's parasitics
set rows {}
foreach {pin slack} $worst_pins {
    set flow_slack ""
    foreach end [find_timing_paths -path_delay max -scenes func_flow -to [get_pins $pin] -endpoint_path_count 1] {
        set value [get_property $end slack]
        if {$flow_slack eq "" || $value < $flow_slack} {
            set flow_slack $value
        }
    }
    require {$flow_slack ne ""} "$pin has no timed path with the flow's parasitics"
    set difference [expr {$flow_slack - $slack}]
    lappend rows [list $pin $flow_slack $slack $difference [expr {abs($difference)}]]
}

# Report the median and the worst difference, and the endpoints that differ most
set differences [lsort -real [lmap row $rows {lindex $row 3}]]
set middle [expr {[llength $differences] / 2}]
set median [expr {([lindex $differences [expr {$middle - 1}]] + [lindex $differences $middle]) / 2.0}]
set rows [lsort -real -decreasing -index 4 $rows]
set worst [lindex $rows 0 3]
set over 0
foreach row $rows {
    if {[lindex $row 4] > $difference_limit} {
        incr over
    }
}
puts [format "Difference, flow less sign-off: median %+.3f ns, worst %+.3f ns, %d endpoints over %.2f ns" $median $worst $over $difference_limit]
puts [format "%-60s %9s %9s %9s" "Endpoint" "Flow" "Sign-off" "Diff"]
foreach row [lrange $rows 0 9] {
    lassign $row pin flow_slack slack difference
    puts [format "%-60s %+9.3f %+9.3f %+9.3f" $pin $flow_slack $slack $difference]
}

if {abs($worst) > $difference_limit} {
    puts [format "FAIL worst difference %+.3f ns is over %.2f ns" $worst $difference_limit]
    exit 1
}
puts [format "PASS worst difference %+.3f ns is within %.2f ns" $worst $difference_limit]
