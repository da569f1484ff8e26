# Placed-design checks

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

# Utilization.
# The floorplan sizes the core for 54% once the tree, the tie cells, the port buffers and repair have
# grown the scan netlist's cells by 18.3%. Global placement, with a tie cell for every tied pin that
# detailed placement merges later, stands near 52.5%.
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
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set faults [expr {$utilization >= 51.5 && $utilization <= 54.0 ? {} : [list "out of range"]}]
check utilization [format "%.1f%% of the core, planned 54%% after routing and 52.5%% here, accepted 51.5%% to 54%%" $utilization] $faults

# Macros: the pairs from north to south, each upper macro with its pins facing down (R0) and each lower
# one facing up (MX), flush with their column's core edge
set west {u_fwd_bank_0 u_fwd_bank_1 u_ovl_0 u_ovl_1 u_fwd_bank_2 u_fwd_bank_3}
set east {u_inv_bank_0 u_inv_bank_1 u_wgt_bank_0 u_wgt_bank_1 u_wgt_bank_2 u_wgt_bank_3 u_inv_bank_2 u_inv_bank_3}
set macros {}
set misplaced {}
foreach side {west east} {
    set names [set $side]
    set previous_y inf
    foreach wrapper $names role [lrepeat [expr {[llength $names] / 2}] upper lower] {
        set macro [$block findInst $wrapper.u_sram]
        if {$macro eq "NULL"} {
            lappend misplaced "$wrapper.u_sram missing"
            continue
        }
        lappend macros $macro
        set box [$macro getBBox]
        set orient [$macro getOrient]
        set want [expr {$role eq "upper" ? "R0" : "MX"}]
        if {$orient ne $want} { lappend misplaced "[$macro getName] is $orient, not $want" }
        set edge [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
        if {!$edge} { lappend misplaced "[$macro getName] is off the $side core edge" }
        if {[$box yMax] > $previous_y} { lappend misplaced "[$macro getName] is out of the column's order" }
        set previous_y [$box yMin]
    }
}
check macro_arrangement "14 macros in face-to-face pairs in the west and east columns" $misplaced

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

# Pins: each prefix on its edge, at its channel or on the south edge of the central region
proc span {name} {
    set box [[$::block findInst $name.u_sram] getBBox]
    list [$box yMin] [$box yMax]
}
set die [$block getDieArea]
set overlap [list [lindex [span u_ovl_1] 1] [lindex [span u_ovl_0] 0]]
set corridor [list [lindex [span u_wgt_bank_2] 1] [lindex [span u_wgt_bank_1] 0]]
set central [list [[[$block findInst u_fwd_bank_0.u_sram] getBBox] xMax] [[[$block findInst u_wgt_bank_0.u_sram] getBBox] xMin]]
set top_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
set wrong {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    set pins [$port getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        lappend wrong "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend wrong "$name on [[$box getTechLayer] getName]" }
    if {[string match in_* $name]} {
        set ok [expr {[$box xMin] == [$die xMin] && $y > [lindex $overlap 0] && $y < [lindex $overlap 1]}]
        set where "the west end of the overlap channel"
    } elseif {[string match out_* $name]} {
        set ok [expr {[$box xMax] == [$die xMax] && $y > [lindex $corridor 0] && $y < [lindex $corridor 1]}]
        set where "the east end of the pin corridor"
    } else {
        set ok [expr {[$box yMin] == [$die yMin] && $x > [lindex $central 0] && $x < [lindex $central 1]}]
        set where "the south edge of the central region"
    }
    if {!$ok} { lappend wrong "$name is not at $where" }
}
set clock_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set middle [expr {([lindex $central 0] + [lindex $central 1]) / 2}]
if {abs($clock_x - $middle) > 5 * $dbu} {
    lappend wrong "core_clk is [microns [expr {$clock_x - $middle}]] um from the centre"
}
check pins "in_* west at the overlap channel, out_* east at the corridor, the rest south in the central\
    region with core_clk at its centre, all on Metal5 or below" $wrong

# Routing layers
set top_layer [$block getMaxRoutingLayer]
set top_name [expr {$top_layer == 0 ? "unset" : [[[ord::get_db_tech] findRoutingLayer $top_layer] getName]}]
check routing_layers "signals routed up to Metal5 at most" \
    [expr {$top_name eq "Metal5" ? {} : [list "the setting is $top_name"]}]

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
check scan_chains [format "16 chains of %d to %d flops, within 2%%, falling edges first, lockups at clock changes" \
    $shortest $longest] $faults

puts "checks: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
