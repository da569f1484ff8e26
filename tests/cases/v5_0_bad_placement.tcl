# Release 5.0's stitched layout broken on purpose for its placed-design check, one fault for each item
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc broke {text} { puts "Broke: $text" }

# Utilization: remove the ten northmost rows, so that the same cells fill a shorter span of rows. The
# cells in those rows lose their rows too.
set top 0
foreach row [$block getRows] { set top [expr {max($top, [[$row getBBox] yMax])}] }
set cut [expr {$top - round(10 * 3.78 * $dbu)}]
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $cut} {
        odb::dbRow_destroy $row
        incr removed
    }
}
broke "removed $removed row segments above y = [expr {double($cut) / $dbu}] um"

# Macro arrangement: turn the right macro of inverse pair B, so that its pins face away from its channel
set macro [$block findInst u_inv_bank_3.u_sram]
set location [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setOrient [expr {[$macro getOrient] eq "R270" ? "R90" : "R270"}]
$macro setLocation {*}$location
$macro setPlacementStatus FIRM
broke "turned u_inv_bank_3.u_sram to [$macro getOrient]"

# Macro legality: leave the overlap pair's right macro unfixed
[$block findInst u_ovl_1.u_sram] setPlacementStatus PLACED
broke "left u_ovl_1.u_sram PLACED"

# Keep-outs: move a logic cell into the halo west of weight pair B's left macro
set keep [[$block findInst u_wgt_bank_2.u_sram] getBBox]
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq "sg13g2_nand2_1"} break
}
$instance setLocation [expr {[$keep xMin] - 3 * $dbu}] [expr {[$keep yMin] + 100 * $dbu}]
broke "moved [$instance getName] 3 um west of u_wgt_bank_2.u_sram"

# Pins: move out_valid from the south edge to the west edge
set pin [lindex [[$block findBTerm out_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 [expr {100 * $dbu}] $height [expr {100 * $dbu + $width}]
broke "moved out_valid to the west edge"

# Routing layers: let signals route on TopMetal1
$block setMaxRoutingLayer [[$tech findLayer TopMetal1] getRoutingLevel]
broke "set the top routing layer to TopMetal1"

# Supplies: cut a scan flop off VDD
foreach instance [$block getInsts] {
    if {[string match sg13g2_sdf* [[$instance getMaster] getName]]} {
        [$instance findITerm VDD] disconnect
        break
    }
}
broke "disconnected VDD of [$instance getName]"

# Scan chains: take the first lockup latch out of its chain, so that the chain changes clock without one
foreach latch [$block getInsts] {
    if {[[$latch getMaster] getName] eq "sg13g2_dllrq_1" && [string match scan_lockup_* [$latch getName]]} break
}
set data [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach term [$output getITerms] {
    if {[$term getInst] eq $latch} continue
    $term disconnect
    $term connect $data
}
[$latch findITerm D] disconnect
broke "took [$latch getName] out of its chain"

write_db $::env(OUTPUT)
