# Scan flop swap

source flow/design.tcl
open_stage pdn
set db [ord::get_db]
set block [ord::get_db_block]

# The TAP's state, instruction and test_mode registers hold the test set-up through shift and capture, so
# they stay plain flops
set unscanned {u_tap.state* u_tap.instruction* u_tap.test_mode*}

# Find the scan enable port
set enable_port [$block findBTerm scan_enable]
require {$enable_port ne "NULL"} "no scan_enable port"
set enable_port_net [$enable_port getNet]
if {$enable_port_net eq "NULL"} {
    set enable_port_net [odb::dbNet_create $block scan_enable]
    $enable_port connect $enable_port_net
}

# Gate the flops' scan enable with test_mode, so that scan_enable does nothing in functional mode
set test_mode_net [$block findNet "u_tap.test_mode"]
require {$test_mode_net ne "NULL"} "no net u_tap.test_mode"
set enable_gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_2] scan_shift_gate]
set enable_net [odb::dbNet_create $block scan_shift]
[$enable_gate findITerm A] connect $enable_port_net
[$enable_gate findITerm B] connect $test_mode_net
[$enable_gate findITerm X] connect $enable_net

# Swap every other flop for its scan twin, under the same name and on the same nets, with its scan enable
# on scan_shift. The scan inputs stay open until the chains are stitched after placement.
set swapped {}
set kept {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    set master_name [[$instance getMaster] getName]
    if {![regexp {^sg13g2_(dfrbpq?_[12])$} $master_name -> flop]} continue
    if {[lsearch -exact [lmap pattern $unscanned { string match $pattern $name }] 1] >= 0} {
        lappend kept $name
        continue
    }
    set connections {}
    foreach term [$instance getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} {
            dict set connections [[$term getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $instance
    set twin [odb::dbInst_create $block [$db findMaster sg13g2_s$flop] $name]
    dict for {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    dict incr swapped sg13g2_s$flop
}
global_connect

# Report and check the swap
dict for {master count} $swapped {
    puts [format "Swapped %6d flops to %s" $count $master]
}
puts "Kept [llength $kept] TAP flops plain: [join $kept]"
foreach pattern $unscanned {
    require {[llength [lsearch -all $kept $pattern]] > 0} "no flop matches $pattern"
}
set plain 0
foreach instance [$block getInsts] {
    if {[regexp {^sg13g2_(df|dl)} [[$instance getMaster] getName]] && [lsearch -exact $kept [$instance getName]] < 0} {
        incr plain
    }
}
require {$plain == 0} "$plain flops or latches are left without scan"

write_db build/scan/xpic.odb
