# Layout with the spare clusters near the core's centre missing on purpose for the spare check
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the clusters whose tie cell lies within 150 um of the core's centre
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set clusters {}
foreach instance [$block getInsts] {
    if {![regexp {^(spare_.+_\d+)_tie_0$} [$instance getName] -> cluster]} continue
    if {hypot([[$instance getBBox] xCenter] - $centre_x, [[$instance getBBox] yCenter] - $centre_y) < 150.0 * $dbu} {
        lappend clusters $cluster
    }
}

# Remove their cells, which repair may not touch, and free their nets first
set removed 0
foreach instance [$block getInsts] {
    if {![regexp {^(spare_.+_\d+)_[a-z]+_\d+$} [$instance getName] -> cluster] || $cluster ni $clusters} continue
    $instance setDoNotTouch 0
    foreach term [$instance getITerms] {
        if {[$term getNet] ne "NULL"} {
            [$term getNet] setDoNotTouch 0
        }
    }
    odb::dbInst_destroy $instance
    incr removed
}
puts "Removed the $removed cells of [llength $clusters] clusters: [join $clusters {, }]"

write_db $::env(BAD)/xpic.odb
