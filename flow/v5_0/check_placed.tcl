# Placed-design checks, release 5.0: the stitched layout against the portrait floorplan and the scan
# targets of the specification's Release 5.0 section. A copy of release 1.0's checks with the utilization
# band, the macro arrangement and the pin edges of 5.0.

source flow/design.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/stitch/xpic.odb"}]
read_libraries
read_db $database
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
set passed 0
set failed 0
proc check {name description faults} {
    puts "CHECK $name: $description"
    foreach fault [lrange $faults 0 9] {
        puts "  $fault"
    }
    if {[llength $faults] > 10} {
        puts "  and [expr {[llength $faults] - 10}] more"
    }
    if {[llength $faults]} {
        puts "FAIL $name"
        incr ::failed
    } else {
        puts "PASS $name"
        incr ::passed
    }
}
puts "Checking $database"

# Utilization: cells and macros without fill over the rows' span of the core, as the final layout's
# utilization check counts them. The final layout must hold 53% to 54%. Release 5.0's final layout holds
# 53.48% and its stitched layout 52.79%: the tree, the MBIST repeaters, the spares, the hold buffers and
# repair add 0.69 points after stitching. So the stitched layout must hold 52.3% to 53.3%.
set core [$block getCoreArea]
set row_bottom [$core yMax]
set row_top [$core yMin]
foreach row [$block getRows] {
    set row_bottom [expr {min($row_bottom, [[$row getBBox] yMin])}]
    set row_top [expr {max($row_top, [[$row getBBox] yMax])}]
}
set core_area [expr {[microns [$core dx]] * [microns [expr {$row_top - $row_bottom}]]}]
set used 0.0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set faults [expr {$utilization >= 52.3 && $utilization <= 53.3 ? {} : [list "out of range"]}]
check utilization [format "%.2f%% of the rows' span, final layout 53%% to 54%%, accepted 52.3%% to 53.3%% here" $utilization] $faults

# Macros: each pair turned through 90 degrees, its two macros side by side at one height, one R90 and the
# other R270, with their signal pins facing the vertical channel between them. The west column holds
# forward pairs A and B above weight pair A, a halo in from the core's west edge; the east column inverse
# pairs A and B above weight pair B, a halo in from the east edge; the overlap pair hangs in the middle of
# the north. No macro reaches the rows that the grid's bars take: 24 um and two rows at the north edge,
# 30 um and two rows at the south edge.
set site_width 0.48
set row_height 3.78
set halo_um 5.0
set inset [expr {round(ceil($halo_um / $site_width) * $site_width * $dbu)}]
set top_limit [expr {[$core yMax] - round((24.0 + 2 * $row_height) * $dbu)}]
set bottom_limit [expr {[$core yMin] + round((30.0 + 2 * $row_height) * $dbu)}]
set columns {
    west {{u_fwd_bank_0 u_fwd_bank_1} {u_fwd_bank_2 u_fwd_bank_3} {u_wgt_bank_0 u_wgt_bank_1}}
    east {{u_inv_bank_0 u_inv_bank_1} {u_inv_bank_2 u_inv_bank_3} {u_wgt_bank_2 u_wgt_bank_3}}
    north {{u_ovl_0 u_ovl_1}}
}
# The mean x of a macro's signal pins
proc pin_side {macro} {
    set sum 0.0
    set count 0
    foreach term [$macro getITerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        lassign [$term getAvgXY] found x
        if {!$found} continue
        set sum [expr {$sum + $x}]
        incr count
    }
    expr {$count ? $sum / $count : 0.0}
}
set macros {}
set misplaced {}
set pair_boxes {}
dict for {side pairs} $columns {
    set previous_y inf
    foreach pair $pairs {
        set found {}
        foreach wrapper $pair {
            set macro [$block findInst $wrapper.u_sram]
            if {$macro eq "NULL"} {
                lappend misplaced "$wrapper.u_sram missing"
                continue
            }
            lappend macros $macro
            lappend found $macro
        }
        if {[llength $found] != 2} continue
        lassign $found left right
        set left_box [$left getBBox]
        set right_box [$right getBBox]
        set names "[$left getName] and [$right getName]"
        if {[$left_box xMax] >= [$right_box xMin]} { lappend misplaced "[$left getName] is not west of [$right getName]" }
        if {[$left_box yMin] != [$right_box yMin] || [$left_box yMax] != [$right_box yMax]} {
            lappend misplaced "$names do not stand at one height"
        }
        set orients [lsort [list [$left getOrient] [$right getOrient]]]
        if {$orients ne {R270 R90}} { lappend misplaced "$names are [join $orients /], not one R90 and one R270" }
        if {[pin_side $left] <= [$left_box xCenter]} { lappend misplaced "[$left getName] faces its pins away from its channel" }
        if {[pin_side $right] >= [$right_box xCenter]} { lappend misplaced "[$right getName] faces its pins away from its channel" }
        switch $side {
            west {
                if {[$left_box xMin] != [$core xMin] + $inset} { lappend misplaced "[$left getName] is not a halo in from the west core edge" }
            }
            east {
                if {[$right_box xMax] != [$core xMax] - $inset} { lappend misplaced "[$right getName] is not a halo in from the east core edge" }
            }
            north {
                set middle [expr {([$left_box xMin] + [$right_box xMax]) / 2.0}]
                if {abs($middle - ([$core xMin] + [$core xMax]) / 2.0) > $site_width * $dbu} {
                    lappend misplaced "$names are [microns [expr {$middle - ([$core xMin] + [$core xMax]) / 2.0}]] um from the core's middle"
                }
            }
        }
        foreach box [list $left_box $right_box] macro [list $left $right] {
            if {[$box yMax] > $top_limit || [$box yMin] < $bottom_limit} { lappend misplaced "[$macro getName] reaches the rows of a grid bar" }
        }
        if {[$left_box yMax] > $previous_y} { lappend misplaced "$names are out of the $side column's order" }
        set previous_y [$left_box yMin]
        dict set pair_boxes [lindex $pair 0] [list [$left_box xMin] [$left_box yMin] [$left_box xMax] [$left_box yMax] \
            [$right_box xMin] [$right_box yMin] [$right_box xMax] [$right_box yMax]]
    }
}
check macro_arrangement "14 macros in 7 turned pairs, pins facing their channels, forward and weight A west, inverse\
    and weight B east, overlap north in the middle, clear of the grid bars' rows" $misplaced

set illegal {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "[$macro getName] is [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$macro getName] leaves the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} { lappend illegal "[$macro getName] is off the 5 nm grid" }
    foreach other $macros {
        if {$other eq $macro} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] \
                && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend illegal "[$macro getName] overlaps [$other getName]"
        }
    }
}
check macro_legality "macros fixed, inside the core, on the manufacturing grid, without overlap" \
    [lsort -unique $illegal]

# Keep-outs: no row and no cell within 5 um of a macro
set halo [expr {5 * $dbu}]
set intruders 0
set rows_inside 0
proc inside_halo {box} {
    foreach macro $::macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $::halo && [$keep xMin] - $::halo < [$box xMax] \
                && [$box yMin] < [$keep yMax] + $::halo && [$keep yMin] - $::halo < [$box yMax]} {
            return 1
        }
    }
    return 0
}
foreach row [$block getRows] {
    incr rows_inside [inside_halo [$row getBBox]]
}
set unplaced 0
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} continue
    if {[$instance getPlacementStatus] eq "NONE" || [$instance getPlacementStatus] eq "UNPLACED"} {
        incr unplaced
        continue
    }
    incr intruders [inside_halo [$instance getBBox]]
}
set faults {}
if {$rows_inside} { lappend faults "$rows_inside rows inside" }
if {$intruders} { lappend faults "$intruders cells inside" }
check keep_outs "5 um around every macro free of rows and cells" $faults
set faults {}
if {$unplaced} { lappend faults "$unplaced cells unplaced" }
if {[catch {check_placement} message]} { lappend faults "check_placement: $message" }
check cells_placed "every cell placed and legal in its row" $faults

# Pins: in_* on the north edge across the overlap channel, out_* on the south edge in the central region
# west of the east column, the others on the west edge between the grid bars' rows, each group in release
# 1.0's order (west to east, or north to south on the west edge) with core_clk in the middle of the west
# edge's open span, all on Metal5 or below
proc bits {bus width} {
    set names {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}
set in_pins [concat in_valid in_ready in_first [bits in_chan 3] [bits in_h_i 12] [bits in_h_q 12] [bits in_v_i 12] [bits in_v_q 12]]
set out_pins [concat out_valid out_ready out_first [bits out_chan 3] [bits out_h_i 12] [bits out_h_q 12] [bits out_v_i 12] [bits out_v_q 12]]
set west_pins [concat [bits ahb_hrdata 32] ahb_hresp ahb_hreadyout ahb_irq [bits ahb_hwdata 32] [bits ahb_haddr 16] \
    [bits ahb_htrans 2] [bits ahb_hsize 3] [bits ahb_hburst 3] [bits ahb_hprot 4] ahb_hwrite ahb_hsel ahb_hready \
    fabric_rst_n fabric_clk core_clk core_rst_n tap_tck tap_trst_n tap_tms tap_tdi tap_tdo scan_enable]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set die [$block getDieArea]
set overlap [dict get $pair_boxes u_ovl_0]
set channel [list [lindex $overlap 2] [lindex $overlap 4]]
set west_column_east [tcl::mathfunc::max {*}[lmap pair {u_fwd_bank_0 u_fwd_bank_2 u_wgt_bank_0} { lindex [dict get $pair_boxes $pair] 6 }]]
set east_column_west [tcl::mathfunc::min {*}[lmap pair {u_inv_bank_0 u_inv_bank_2 u_wgt_bank_2} { lindex [dict get $pair_boxes $pair] 0 }]]
set top_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
set wrong {}
set listed [dict create]
proc pin_centre {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
        lappend ::wrong "$name missing"
        return {}
    }
    set pins [$port getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        lappend ::wrong "$name unplaced"
        return {}
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[[$box getTechLayer] getRoutingLevel] > $::top_level} { lappend ::wrong "$name on [[$box getTechLayer] getName]" }
    list $box [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach {group edge where} {in_pins north "the north edge across the overlap channel" out_pins south \
        "the south edge in the central region" west_pins west "the west edge between the grid bars' rows"} {
    set previous {}
    foreach name [set $group] {
        dict set listed $name 1
        set centre [pin_centre $name]
        if {$centre eq {}} continue
        lassign $centre box x y
        switch $edge {
            north { set ok [expr {[$box yMax] == [$die yMax] && $x > [lindex $channel 0] && $x < [lindex $channel 1]}] }
            south { set ok [expr {[$box yMin] == [$die yMin] && $x > $west_column_east && $x < $east_column_west}] }
            west { set ok [expr {[$box xMin] == [$die xMin] && $y > $bottom_limit && $y < $top_limit}] }
        }
        if {!$ok} { lappend wrong "$name is not on $where" }
        set along [expr {$edge eq "west" ? -$y : $x}]
        if {$previous ne {} && $along <= [lindex $previous 1]} { lappend wrong "$name is out of order after [lindex $previous 0]" }
        set previous [list $name $along]
    }
}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed [$port getName]]} { lappend wrong "[$port getName] is in no edge's list" }
}
set clock [pin_centre core_clk]
if {$clock ne {}} {
    set middle [expr {($top_limit + $bottom_limit) / 2.0}]
    if {abs([lindex $clock 2] - $middle) > 5 * $dbu} {
        lappend wrong "core_clk is [microns [expr {[lindex $clock 2] - $middle}]] um from the middle of the west edge's span"
    }
}
check pins "in_* north across the overlap channel, out_* south in the central region, the rest west, each in\
    release 1.0's order, core_clk in the middle of the west span, all on Metal5 or below" $wrong

# Routing layers: signals and clocks on Metal2 to Metal5
proc layer_name {level} {
    expr {$level == 0 ? "unset" : [[[ord::get_db_tech] findRoutingLayer $level] getName]}
}
set faults {}
set top_name [layer_name [$block getMaxRoutingLayer]]
set bottom_name [layer_name [$block getMinRoutingLayer]]
if {$top_name ne "Metal5"} { lappend faults "the top layer is $top_name" }
if {$bottom_name ne "Metal2"} { lappend faults "the bottom layer is $bottom_name" }
check routing_layers "signals routed on Metal2 to Metal5" $faults

# Supplies: every supply pin on its net, and both nets on the grid
set loose {}
foreach instance [$block getInsts] {
    foreach term [$instance getITerms] {
        set type [$term getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend loose "[$instance getName]/[[$term getMTerm] getName]"
        }
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
        lappend loose "$net_name has no grid"
    } elseif {[catch {check_power_grid -net $net_name -dont_require_terminals}]} {
        lappend loose "the $net_name grid is broken"
    }
}
check supplies "every supply pin on VDD or VSS, each grid whole" $loose

# Scan chains, traced from scan_in to scan_out through buffers
set domain {}
foreach clock {core_clk fabric_clk tap_tck} {
    foreach {edge option} {fall -fall_clock rise -rise_clock} {
        foreach cell [all_registers -cells $option [get_clocks $clock]] {
            dict set domain [sta::sta_to_db_inst $cell] [list $clock $edge]
        }
    }
}
set scan_flops {}
foreach instance [$block getInsts] {
    if {[string match sg13g2_sdf* [[$instance getMaster] getName]]} {
        dict set scan_flops $instance 0
    }
}
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set cell [$term getInst]
            set pin [[$term getMTerm] getName]
            set master [[$cell getMaster] getName]
            if {$pin eq "SCD" || ($pin eq "D" && $master eq "sg13g2_dllrq_1")} {
                lappend found $cell
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] || ($pin eq "A" && [string match scan_out_gate_* [$cell getName]])} {
                foreach out [$cell getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            }
        }
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} { lappend found [$port getName] }
        }
    }
    return $found
}
set faults {}
set lengths {}
set lockups 0
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend faults "chain $chain has no scan_in"
        continue
    }
    set net [$port getNet]
    set members {}
    set previous NULL
    set latch NULL
    set seen_rise 0
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend faults "chain $chain forks or stops after [llength $members] flops ([llength $loads] scan loads)"
            break
        }
        set next [lindex $loads 0]
        if {[string match scan_out* $next]} {
            if {$next ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at $next" }
            break
        }
        if {[[$next getMaster] getName] eq "sg13g2_dllrq_1"} {
            set latch $next
            incr lockups
            set reset [[$latch findITerm RESET_B] getNet]
            set driver [expr {$reset eq "NULL" ? "NULL" : [$reset getFirstOutput]}]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tiehi"} {
                lappend faults "[$latch getName] has no reset tied high"
            }
            if {$previous eq "NULL" || [[$latch findITerm GATE_N] getNet] ne [[$previous findITerm CLK] getNet]} {
                lappend faults "[$latch getName] is not clocked by the flop ahead of it"
            }
            set net [[$latch findITerm Q] getNet]
            continue
        }
        if {![dict exists $scan_flops $next]} {
            lappend faults "chain $chain reaches [$next getName], which is no scan flop"
            break
        }
        if {[dict get $scan_flops $next]} {
            lappend faults "[$next getName] is on two chains"
            break
        }
        dict set scan_flops $next 1
        set here [dict get $domain $next]
        if {$previous ne "NULL"} {
            set changes [expr {[lindex [dict get $domain $previous] 0] ne [lindex $here 0]}]
            if {$changes && $latch eq "NULL"} {
                lappend faults "chain $chain changes from [join [dict get $domain $previous] /] to [join $here /] without a lockup"
            }
            if {!$changes && $latch ne "NULL"} {
                lappend faults "[$latch getName] stands where the clock does not change"
            }
        }
        if {[lindex $here 1] eq "rise"} {
            set seen_rise 1
        } elseif {$seen_rise} {
            lappend faults "chain $chain has falling-edge flop [$next getName] behind a rising-edge one"
        }
        lappend members $next
        set previous $next
        set latch NULL
        set net [[$next findITerm Q] getNet]
    }
    lappend lengths [llength $members]
    if {[llength $members]} {
        set last [lindex $members end]
        set data [[$last findITerm D] getNet]
        while {$data ne "NULL" && [set driver [$data getFirstOutput]] ne "NULL"} {
            set source [$driver getInst]
            set master [[$source getMaster] getName]
            if {[string match sg13g2_tie* $master] || ([dict exists $domain $source] \
                    && [lindex [dict get $domain $source] 0] ne [lindex [dict get $domain $last] 0])} {
                lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
            }
            if {![regexp {^sg13g2_(buf|dlygate)} $master]} break
            set data [[$source findITerm A] getNet]
        }
    }
}
set orphans [llength [lsearch -all [dict values $scan_flops] 0]]
if {$orphans} { lappend faults "$orphans scan flops are on no chain" }
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
if {[llength $lengths] != 16} { lappend faults "[llength $lengths] chains" }
if {$spread > 2.0} { lappend faults [format "lengths %.1f%% apart" $spread] }
check scan_chains [format "16 chains of %d to %d flops, within 2%%, falling edges first, %d lockups at clock changes" \
    $shortest $longest $lockups] $faults

puts "checks: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
