# Spare cell check

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/v2_0/final/xpic.odb"}]
set reach 150.0
read_db $database
puts "CHECK every placed cell within $reach um of a spare cluster's centre, $database"

# Find each cluster's centre from its cells, named spare_<area>_<n>_<kind>_<i>
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clusters {}
set spare_cells 0
foreach instance [$block getInsts] {
    if {[regexp {^(spare_.+_\d+)_[a-z]+_\d+$} [$instance getName] -> cluster]} {
        set box [$instance getBBox]
        dict lappend clusters $cluster [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]
        incr spare_cells
    }
}
if {![dict size $clusters]} {
    puts "FAIL no spare cluster in $database"
    exit 1
}
set centres {}
dict for {cluster points} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $points {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {[llength $points] / 2}]
    lappend centres [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Measure every other placed cell but the fill
set distances {}
set farthest ""
foreach instance [$block getInsts] {
    set name [$instance getName]
    set master [[$instance getMaster] getName]
    if {[[$instance getMaster] isBlock] || [string match sg13g2_fill_* $master] || [string match spare_* $name]} continue
    set box [$instance getBBox]
    set x [expr {double([$box xCenter]) / $dbu}]
    set y [expr {double([$box yCenter]) / $dbu}]
    set nearest 1e30
    foreach {centre_x centre_y} $centres {
        set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
    }
    lappend distances $nearest
    if {$farthest eq "" || $nearest > [lindex $farthest 0]} {
        set farthest [list $nearest $name $x $y]
    }
}
set distances [lsort -real $distances]
set count [llength $distances]
lassign $farthest distance name x y
puts [format "Spares: %d cells in %d clusters, %.2f%% of %d placed cells" \
    $spare_cells [dict size $clusters] [expr {100.0 * $spare_cells / ($spare_cells + $count)}] [expr {$spare_cells + $count}]]
puts [format "Reach: median %.0f um, 99%% within %.0f um, farthest %.1f um at %s (%.1f, %.1f)" \
    [lindex $distances [expr {$count / 2}]] [lindex $distances [expr {int(0.99 * $count)}]] $distance $name $x $y]

if {$distance > $reach} {
    set beyond 0
    foreach value $distances {
        if {$value > $reach} {
            incr beyond
        }
    }
    puts [format "FAIL %d cells lie over %.0f um from every spare cluster" $beyond $reach]
    exit 1
}
puts "PASS spare reach"
