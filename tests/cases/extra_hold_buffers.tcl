# Hold buffers added on purpose for the hold buffer check
read_db build/final/xpic.odb
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# Add unconnected delay cells under hold repair's names until they take a sixth of the cell area
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set delay_area [expr {double([$delay_master getWidth]) * [$delay_master getHeight] / $dbu / $dbu}]
set count [expr {int(ceil($cell_area / 5.0 / $delay_area))}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $delay_master hold[expr {900000 + $index}]
}
puts "Added $count delay cells named as hold buffers"

write_db $::env(BAD)/xpic.odb
