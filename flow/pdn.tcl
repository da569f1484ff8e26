# Power grid

source flow/design.tcl
open_stage floorplan
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Connect the cells' and macros' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid: Metal1 rails, horizontal Metal5 straps over the whole core and vertical TopMetal1 straps.
# A Metal5 pair every eight rows (30.24 um) puts a VDD strap across the macros' shortest VDD! pins, which
# cover 38.8 um. The rails run parallel to the Metal5 straps and join the grid through stacks up to
# TopMetal1, so each Metal5 strap lies midway between two rails, where it blocks no stack. The offset
# gives the first strap's centre. The TopMetal1 straps cover 56% of the layer, under its 70% density
# limit, and their stacks down to the rails are four cuts wide, so that they take few Metal2 and Metal4
# tracks.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -spacing 13.52 -pitch 30.24 -offset 5.67
add_pdn_stripe -grid core -layer TopMetal1 -width 7.0 -spacing 5.5 -pitch 25.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grid: join the macros' vertical Metal4 supply pins to the Metal5 straps above them
define_pdn_grid -name sram -macro -cells $macro_masters -halo {5.0 5.0 5.0 5.0}
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# Report the feed points where the chip's TopMetal2 reaches each rail: three along the north edge and two
# along the south edge, each on the middle of a TopMetal1 strap of its net
proc strap_centres {net_name layer_name} {
    set extent {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[dict exists $extent $x]} {
                lassign [dict get $extent $x] bottom top
                dict set extent $x [list [expr {min($bottom, [$box yMin])}] [expr {max($top, [$box yMax])}]]
            } else {
                dict set extent $x [list [$box yMin] [$box yMax]]
            }
        }
    }
    lsort -integer -index 0 [lmap {x span} $extent { list $x {*}$span }]
}
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set tap_inset [expr {10 * $dbu}]
foreach net_name {VDD VSS} {
    set straps [strap_centres $net_name TopMetal1]
    require {[llength $straps] >= 5} "$net_name has [llength $straps] TopMetal1 straps"
    set sources {}
    foreach {share edge} {0.1667 north 0.5 north 0.8333 north 0.3333 south 0.6667 south} {
        set want [expr {[$core xMin] + $share * $core_width}]
        set best [lindex [lsort -real -index 0 [lmap strap $straps { list [expr {abs([lindex $strap 0] - $want)}] {*}$strap }]] 0]
        lassign $best distance x bottom top
        set y [expr {$edge eq "north" ? $top - $tap_inset : $bottom + $tap_inset}]
        lappend sources [format {["TopMetal1", %.2f, %.2f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    puts "power.sources.$net_name = \[[join $sources {, }]\]"
}

# Check that every supply pin is on its net and that each grid is whole
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning -dont_require_terminals
}
set unconnected 0
foreach instance [$block getInsts] {
    foreach term [$instance getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
require {$unconnected == 0} "$unconnected supply pins have no net"

write_db build/pdn/xpic.odb
