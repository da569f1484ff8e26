# Clock branch made late on purpose for the clock check
read_db build/final/xpic.odb
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# Put eight delay cells ahead of the first channel branch's head, several nanoseconds at the slow corner
set heads {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[string match clock_head_* $name] && $name ne "clock_head_central"} {
        lappend heads $name
    }
}
set head [lindex [lsort $heads] 0]
set input [[$block findInst $head] findITerm A]
set feed [$input getNet]
$input disconnect
lassign [[$block findInst $head] getLocation] x y
for {set stage 0} {$stage < 8} {incr stage} {
    set delay [odb::dbInst_create $block $delay_master late_clock_$stage]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $feed
    set feed [odb::dbNet_create $block late_clock_net_$stage]
    [$delay findITerm X] connect $feed
}
$input connect $feed
puts "Eight delay cells ahead of $head"

write_db $::env(BAD)/xpic.odb
