# Hold buffer area check

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/final/xpic.odb"}]
set limit 10.0
read_db $database
puts "CHECK hold buffers at most $limit% of the standard-cell area, $database"

# Sum the area of the cells that hold repair added, which it names hold<N>, against every standard cell
# but the fill
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$instance getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "Hold buffers: %d cells, %.0f um2 of %.0f um2, %.2f%%" $hold_count $hold_area $cell_area $share]

if {$share > $limit} {
    puts [format "FAIL hold buffers take %.2f%% of the standard-cell area, over %.1f%%" $share $limit]
    exit 1
}
puts "PASS hold buffer area"
