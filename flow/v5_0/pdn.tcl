# Power grid, release 5.0

source flow/design.tcl
open_stage floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
set arrangement [expr {[info exists ::env(ARRANGEMENT)] ? $::env(ARRANGEMENT) : "staggered"}]

# Connect the cells' and macros' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The chip's TopMetal2 feeds each rail at three taps along the north edge and two along the south edge.
# A tap on a strap feeds little more than that strap, so the TopMetal1 straps form two interleaved
# combs: a VDD bar along the north edge joins every VDD strap, and a VSS bar along the south edge joins
# every VSS strap. Each net's other taps land on its strap ends at the opposite edge. The VSS bar has
# two taps to spread its current over the core width against three on the VDD bar, so it is wider.
set north_bar 24.0
set south_bar 30.0
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set topmetal1 [$tech findLayer TopMetal1]
set north_bottom [expr {$core_y1 - round($north_bar * $dbu)}]
set south_top [expr {$core_y0 + round($south_bar * $dbu)}]

# Remove the rows under the bars and two rows beside them. Their rails would cross no TopMetal1 strap of
# one of the nets, because the other net's straps stop short of each bar.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $north_bottom - 2 * $row_height || [$box yMin] < $south_top + 2 * $row_height} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts [format "Removed %d row pieces under the bars, %.2f um at the north edge and %.2f um at the south edge" $removed \
    [microns [expr {$core_y1 - $north_bottom + 2 * $row_height}]] [microns [expr {$south_top - $core_y0 + 2 * $row_height}]]]

# Draw the bars before the grid, so that the straps of both nets stop short of them
odb::dbSBox_create [odb::dbSWire_create [$block findNet VDD] ROUTED] $topmetal1 $core_x0 $north_bottom $core_x1 $core_y1 STRIPE
odb::dbSBox_create [odb::dbSWire_create [$block findNet VSS] ROUTED] $topmetal1 $core_x0 $core_y0 $core_x1 $south_top STRIPE

# Core grid: Metal1 rails, horizontal Metal5 straps over the whole core and vertical TopMetal1 straps.
# A Metal5 pair every eight rows (30.24 um) puts a VDD strap across the macros' shortest VDD! pins, which
# cover 38.8 um. The rails run parallel to the Metal5 straps and join the grid through stacks up to
# TopMetal1, so each Metal5 strap lies midway between two rails, where it blocks no stack. The offset
# gives the first strap's centre. The TopMetal1 straps and bars cover about 67% of the layer, under its
# 70% density limit, and their stacks down to the rails are four cuts wide, so that they take few
# Metal2 and Metal4 tracks.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -spacing 13.52 -pitch 30.24 -offset 5.67
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -spacing 4.5 -pitch 25.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grid: join the macros' Metal4 supply pins to the Metal5 straps above them. A turned macro's pins
# lie horizontal, along the straps, so they join the TopMetal1 straps that cross them as well.
define_pdn_grid -name sram -macro -orient {R0 MX R180 MY} -cells $macro_masters -halo {5.0 5.0 5.0 5.0}
add_pdn_connect -grid sram -layers {Metal4 Metal5}
if {$arrangement eq "turned"} {
    define_pdn_grid -name sram_turned -macro -orient {R90 R270 MXR90 MYR90} -cells $macro_masters -halo {5.0 5.0 5.0 5.0}
    add_pdn_connect -grid sram_turned -layers {Metal4 Metal5}
    add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
}

# Build the grid. Its own check warns that the straps are cut off from the bars, which are joined next.
pdngen

# Join each net's TopMetal1 straps to its own bar across the gap that the grid left. A strap may come
# in pieces, so its extent is taken over all of them.
proc straps {net_name} {
    set extent {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $::topmetal1} continue
            if {[$box xMax] - [$box xMin] > [$box yMax] - [$box yMin]} continue
            set key "[$box xMin] [$box xMax]"
            if {[dict exists $extent $key]} {
                lassign [dict get $extent $key] bottom top
                dict set extent $key [list [expr {min($bottom, [$box yMin])}] [expr {max($top, [$box yMax])}]]
            } else {
                dict set extent $key [list [$box yMin] [$box yMax]]
            }
        }
    }
    lsort -integer -index 0 [lmap {key span} $extent { concat $key $span }]
}
set vdd_bar [lindex [[$block findNet VDD] getSWires] 0]
set vss_bar [lindex [[$block findNet VSS] getSWires] 0]
foreach strap [straps VDD] {
    lassign $strap x0 x1 y0 y1
    odb::dbSBox_create $vdd_bar $topmetal1 $x0 $y1 $x1 $north_bottom STRIPE
}
foreach strap [straps VSS] {
    lassign $strap x0 x1 y0 y1
    odb::dbSBox_create $vss_bar $topmetal1 $x0 $south_top $x1 $y0 STRIPE
}

# Place the taps, three on the north edge and two on the south edge of each net, as shares of the core
# width. A bar tap sits on the middle of the bar, a strap-end tap 10 um in from the end of the strap
# nearest its share. The row floorplan's TopMetal2 crosses the slot at its north and south ends. With the
# staggered arrangement the forward engine lies near the north edge east of the north-west column, and
# the inverse engine near the south edge west of the south-east column. Each net's bar taps lean toward
# the engine beside its bar, and its strap-end taps land over the engine at the far end of its straps.
# With the turned arrangement both engines lie in the central region between the columns.
if {$arrangement eq "staggered"} {
    set taps {
        VDD {north 0.45 north 0.6 north 0.75 south 0.3 south 0.45}
        VSS {north 0.5 north 0.62 north 0.74 south 0.3 south 0.45}
    }
} else {
    set taps {
        VDD {north 0.3 north 0.5 north 0.7 south 0.4 south 0.6}
        VSS {north 0.35 north 0.5 north 0.65 south 0.4 south 0.6}
    }
}
set core_width [expr {$core_x1 - $core_x0}]
set tap_inset [expr {round(10 * $dbu)}]
proc nearest_strap {net_name x} {
    lindex [lsort -real -index 0 [lmap strap [straps $net_name] {
        list [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2.0 - $x)}] {*}$strap
    }]] 0
}

# Write the taps as the sign-off's power sources and as the source files of the drop analysis
foreach {net_name bar_edge volts} {VDD north 1.08 VSS south 0.0} {
    set sources {}
    set lines {}
    foreach {edge share} [dict get $taps $net_name] {
        set x [expr {$core_x0 + round($share * $core_width)}]
        if {$edge eq $bar_edge} {
            set y [expr {$edge eq "north" ? ($north_bottom + $core_y1) / 2 : ($core_y0 + $south_top) / 2}]
        } else {
            lassign [nearest_strap $net_name $x] distance x0 x1 y0 y1
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {$edge eq "north" ? $y1 - $tap_inset : $y0 + $tap_inset}]
        }
        lappend sources [format {["TopMetal1", %.2f, %.2f]} [microns $x] [microns $y]]
        lappend lines [format "%.2f, %.2f, 6, %.2f" [microns $x] [microns $y] $volts]
    }
    puts "power.sources.$net_name = \[[join $sources {, }]\]"
    set file [open build/pdn/$net_name.vsrc w]
    puts $file [join $lines \n]
    close $file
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
