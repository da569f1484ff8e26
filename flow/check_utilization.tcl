# Utilization check

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/final/xpic.odb"}]
read_db $database

# The core was sized for 54% of its rows' span in the routed layout, with the measured growth of the
# cell area from the scan netlist, so the routed figure must lie within 1 point below the plan and 2
# points above it. The rows under the power grid's bars hold no cells, so they do not count.
set plan 54.0
set lowest [expr {$plan - 1.0}]
set highest [expr {$plan + 2.0}]

# Release 2.0 recovers area down to the plan itself, so its run sets the upper bound at 54%
if {[info exists ::env(UTILIZATION_HIGHEST)]} {
    set highest $::env(UTILIZATION_HIGHEST)
}
puts "CHECK placed utilization from $lowest% to $highest% (plan $plan%), $database"

# Sum the placed cells and macros, without fill, over the core
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set row_bottom [$core yMax]
set row_top [$core yMin]
foreach row [$block getRows] {
    set row_bottom [expr {min($row_bottom, [[$row getBBox] yMin])}]
    set row_top [expr {max($row_top, [[$row getBBox] yMax])}]
}
set core_area [expr {double([$core dx]) * ($row_top - $row_bottom) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Cells %.0f um2, macros %.0f um2, rows' span of the core %.0f um2: utilization %.2f%%" $cell_area $macro_area $core_area $utilization]

if {$utilization < $lowest || $utilization > $highest} {
    puts [format "FAIL utilization %.2f%% lies outside %.1f%% to %.1f%%" $utilization $lowest $highest]
    exit 1
}
puts "PASS utilization"
