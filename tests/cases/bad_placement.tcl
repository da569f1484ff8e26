# Placement broken on purpose for the placed-design checker
read_db build/stitch/xpic.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Turn the lower macro of inverse pair B so that its pins face away from its channel
set macro [$block findInst u_inv_bank_3.u_sram]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

# Move out_valid from the corridor to the west edge
set pin [lindex [[$block findBTerm out_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 [expr {100 * $dbu}] $width [expr {100 * $dbu + $height}]

# Let signals route on TopMetal1
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]

# Cut a flop off its supply
foreach instance [$block getInsts] {
    if {[string match sg13g2_sdf* [[$instance getMaster] getName]]} {
        [$instance findITerm VDD] disconnect
        break
    }
}

write_db build/check_bad/xpic.odb
