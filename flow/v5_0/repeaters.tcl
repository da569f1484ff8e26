# Repeaters for a net that spans the core

# Collect the loads of a driver's net through the buffers and inverters that repair added, each with its
# count of inversions, and those buffers and inverters
proc far_net_loads {term} {
    set loads {}
    set cells {}
    set pending [list [list [$term getNet] 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inversions
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set instance [$load getInst]
            if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$instance getMaster] getName] -> kind]
                && [regexp {^(rebuffer|load_slew|max_length|max_cap|fanout|wire|split|buffer)\d} [$instance getName]]} {
                lappend cells $instance
                set output [$instance findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
                lappend pending [list [$output getNet] [expr {$inversions + ($kind eq "inv")}]]
            } else {
                lappend loads [list $load $inversions]
            }
        }
    }
    list $loads $cells
}

# Drive the loads of a net that spans the core through chains of repeaters of their own. The loads
# within 300 um of the driver stay on its net. The others are grouped by 300 um squares, and each group
# gets a chain from a root buffer beside the driver, eight chains a root: up or down first through the central region, then
# across, a repeater every 350 um, none over a macro. The chains' cells are kept from repair, which
# would take them out.
proc drive_far_loads {pin_name} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set term [$block findITerm $pin_name]
    require {$term ne "NULL"} "no pin $pin_name"
    lassign [far_net_loads $term] loads cells
    foreach load $loads {
        require {[lindex $load 1] % 2 == 0} "[[lindex $load 0] getName] sees $pin_name inverted"
    }

    # Take out the buffers and inverters between the driver and its loads
    set net [$term getNet]
    foreach instance $cells {
        foreach other [$instance getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set output [$other getNet]
                $other disconnect
                odb::dbNet_destroy $output
            }
        }
        odb::dbInst_destroy $instance
    }
    lassign [$term getAvgXY] found driver_x driver_y
    set driver_x [expr {double($driver_x) / $dbu}]
    set driver_y [expr {double($driver_y) / $dbu}]

    # Group the far loads
    set groups {}
    foreach entry $loads {
        set load [lindex $entry 0]
        if {[$load getNet] ne "NULL"} {
            $load disconnect
        }
        lassign [$load getAvgXY] found x y
        set x [expr {double($x) / $dbu}]
        set y [expr {double($y) / $dbu}]
        if {abs($x - $driver_x) + abs($y - $driver_y) <= 300.0} {
            $load connect $net
            continue
        }
        dict lappend groups "[expr {int($x / 300)}] [expr {int($y / 300)}]" [list $load $x $y]
    }
    set macros [lmap instance [$block getInsts] {
        if {![[$instance getMaster] isBlock]} continue
        set box [$instance getBBox]
        list [expr {[$box xMin] / double($dbu) - 5}] [expr {[$box yMin] / double($dbu) - 5}] \
            [expr {[$box xMax] / double($dbu) + 5}] [expr {[$box yMax] / double($dbu) + 5}]
    }]
    set ::repeater_cells {}
    set root_name "[regsub -all {[^A-Za-z0-9]+} $pin_name _]repeat"
    # A root drives eight chains at most, the cells' fanout limit
    set count 0
    set chain 0
    dict for {key members} $groups {
        if {$chain % 8 == 0} {
            set root [make_repeater ${root_name}_root[expr {$chain / 8}] $net $driver_x $driver_y]
            incr count
        }
        incr chain
        set x [tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]]
        set y [tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]]
        set x [expr {$x / [llength $members]}]
        set y [expr {$y / [llength $members]}]

        # Points every 350 um along the path, up or down first, then across, left out over macros
        set points {}
        set legs [list [list $driver_x $driver_y $driver_x $y] [list $driver_x $y $x $y]]
        set travelled 0.0
        foreach leg $legs {
            lassign $leg x0 y0 x1 y1
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            for {set at 350.0} {$at < $length - 100.0} {set at [expr {$at + 350.0}]} {
                set px [expr {$x0 + ($x1 - $x0) * $at / max($length, 1e-9)}]
                set py [expr {$y0 + ($y1 - $y0) * $at / max($length, 1e-9)}]
                set inside 0
                foreach box $macros {
                    lassign $box bx0 by0 bx1 by1
                    if {$px > $bx0 && $px < $bx1 && $py > $by0 && $py < $by1} {
                        set inside 1
                    }
                }
                if {!$inside} {
                    lappend points [list $px $py]
                }
            }
        }
        lappend points [list $x $y]
        set feed [[$root findITerm X] getNet]
        foreach point $points {
            set cell [make_repeater ${root_name}_[incr count] $feed {*}$point]
            set feed [[$cell findITerm X] getNet]
        }
        foreach member $members {
            [lindex $member 0] connect $feed
        }
        puts [format "%s: %d loads near (%.0f, %.0f) behind %d repeaters" $pin_name [llength $members] $x $y [llength $points]]
    }
    foreach cell $::repeater_cells {
        $cell setDoNotTouch 1
        [[$cell findITerm X] getNet] setDoNotTouch 1
    }
    global_connect
    puts "$pin_name: [llength $cells] buffers and inverters replaced by $count repeaters"
}

# Make a repeater on a net at a place, with an output net of its own
proc make_repeater {name input x y} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect [odb::dbNet_create $block ${name}_out]
    $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $cell setPlacementStatus PLACED
    lappend ::repeater_cells $cell
    return $cell
}
