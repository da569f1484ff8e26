# Scan enable made late on purpose for the scan enable check
read_db build/final/xpic.odb
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# Put sixteen delay cells behind the gate of scan_enable with test_mode, several nanoseconds at the slow corner
set gate [$block findInst scan_shift_gate]
set output [$gate findITerm X]
set net [$output getNet]
$output disconnect
lassign [$gate getLocation] x y
set feed [odb::dbNet_create $block late_scan_enable_net]
$output connect $feed
for {set stage 0} {$stage < 16} {incr stage} {
    set delay [odb::dbInst_create $block $delay_master late_scan_enable_$stage]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $feed
    set feed [expr {$stage == 15 ? $net : [odb::dbNet_create $block late_scan_enable_net_$stage]}]
    [$delay findITerm X] connect $feed
}
puts "Sixteen delay cells behind scan_shift_gate"

write_db $::env(BAD)/xpic.odb
