# Spare cells, release 5.0

# Cluster contents, master and count, with two inverters in series for a buffer. Every data input is
# tied low, eight pins to a tie cell, so that the flop is held in reset and no spare but the flop's
# clock pin draws more than leakage.
set spare_mix {
    inv sg13g2_inv_2 2
    nand sg13g2_nand2_2 2
    nor sg13g2_nor2_2 1
    mux sg13g2_mux2_2 1
    flop sg13g2_sdfrbpq_1 1
}
set spare_tie_fanout 8

# Take a later release's own mix from the file that SPARE_MIX names
if {[info exists ::env(SPARE_MIX)] && $::env(SPARE_MIX) ne ""} {
    source $::env(SPARE_MIX)
}

# The flops hang on the core clock, so that the tree reaches them and the timer sees them clocked
set spare_clock_port core_clk

# Clusters lie on a grid of each area, fine enough that no point of the area is farther than this
# from the nearest cluster's centre. Further clusters then go where placed cells lie beyond the cover,
# which leaves room for legalization within the reach.
set spare_reach 150.0
set spare_cover 145.0

# Split a span into the fewest equal steps whose half-diagonal with the other step stays in reach
proc spare_steps {span other_step} {
    global spare_reach
    set half [expr {sqrt(max(1.0, $spare_reach ** 2 - ($other_step / 2.0) ** 2))}]
    return [expr {max(1, int(ceil($span / (2.0 * $half))))}]
}

# List the cluster sites: the central region between the macro columns, on a grid, and each channel
# fence along its middle line. Each site is {area index x y group}, in microns.
proc spare_sites {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]

    # Find the central region from the inner edges of the two macro columns, whose macros touch the
    # core's west or east edge or stand beside one that does
    set west [$core xMin]
    set east [$core xMax]
    foreach instance [$block getInsts] {
        if {![[$instance getMaster] isBlock]} continue
        set box [$instance getBBox]
        if {[$box xMax] < $middle && [$box xMin] - [$core xMin] < 300 * $dbu} {
            set west [expr {max($west, [$box xMax])}]
        } elseif {[$box xMin] > $middle && [$core xMax] - [$box xMax] < 300 * $dbu} {
            set east [expr {min($east, [$box xMin])}]
        }
    }
    set sites {}
    set width [expr {double($east - $west) / $dbu}]
    set height [expr {double([$core yMax] - [$core yMin]) / $dbu}]
    set best {}
    for {set columns 1} {$columns <= 20} {incr columns} {
        set rows [spare_steps $height [expr {$width / $columns}]]
        if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
            set best [list $columns $rows]
        }
    }
    lassign $best columns rows
    set index 0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {double($west) / $dbu + ($column + 0.5) * $width / $columns}]
            set y [expr {double([$core yMin]) / $dbu + ($row + 0.5) * $height / $rows}]
            lappend sites [list core $index $x $y NULL]
            incr index
        }
    }

    # Spread each channel's clusters along its fence's long side
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set across [expr {double([$box xMax] - [$box xMin]) / $dbu}]
        set up [expr {double([$box yMax] - [$box yMin]) / $dbu}]
        set count [spare_steps [expr {max($across, $up)}] [expr {min($across, $up)}]]
        for {set index 0} {$index < $count} {incr index} {
            if {$across >= $up} {
                set x [expr {double([$box xMin]) / $dbu + ($index + 0.5) * $across / $count}]
                set y [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            } else {
                set x [expr {double([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {double([$box yMin]) / $dbu + ($index + 0.5) * $up / $count}]
            }
            lappend sites [list [$region getName] $index $x $y [lindex [$region getGroups] 0]]
        }
    }

    # Add clusters where placed cells, or rows that later repairs may fill, lie beyond the cover, farthest
    # first, in the cell's fence if any. Rows are sampled every 20 um along their length.
    set cells {}
    foreach instance [$block getInsts] {
        if {[[$instance getMaster] isBlock] || [string match spare_* [$instance getName]]} continue
        set box [$instance getBBox]
        lappend cells [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}] [$instance getGroup]]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {double([$box yCenter]) / $dbu}]
        for {set x [expr {double([$box xMin]) / $dbu + 2.0}]} {$x < double([$box xMax]) / $dbu} {set x [expr {$x + 20.0}]} {
            lappend cells [list $x $y NULL]
        }
    }
    set nearest [lrepeat [llength $cells] 1e30]
    set added 0
    set new_sites $sites
    while {1} {
        foreach site $new_sites {
            lassign $site area index site_x site_y
            set index 0
            foreach cell $cells {
                set distance [expr {hypot([lindex $cell 0] - $site_x, [lindex $cell 1] - $site_y)}]
                if {$distance < [lindex $nearest $index]} {
                    lset nearest $index $distance
                }
                incr index
            }
        }
        set farthest 0
        for {set index 1} {$index < [llength $cells]} {incr index} {
            if {[lindex $nearest $index] > [lindex $nearest $farthest]} {
                set farthest $index
            }
        }
        if {[lindex $nearest $farthest] <= $::spare_cover} break
        lassign [lindex $cells $farthest] x y group
        set new_sites [list [list extra $added $x $y $group]]
        lappend sites {*}$new_sites
        incr added
    }
    return $sites
}

# Create the spare clusters at their sites, tie their inputs and add them to their channel's fence.
# The detailed placement that follows makes them legal; place_spares_fixed then fixes them.
proc place_spares {} {
    global spare_mix spare_tie_fanout spare_clock_port
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set clock_net [[$block findBTerm $spare_clock_port] getNet]
    set created {}
    set sites [spare_sites]
    foreach site $sites {
        lassign $site area index x y group
        set prefix spare_${area}_$index

        # Centre the cluster's row of cells on its site
        set width 0
        foreach {kind master count} $spare_mix {
            incr width [expr {$count * [[$db findMaster $master] getWidth]}]
        }
        set left [expr {round($x * $dbu) - $width / 2}]
        set inputs {}
        foreach {kind master count} $spare_mix {
            set cell_master [$db findMaster $master]
            for {set number 0} {$number < $count} {incr number} {
                set instance [odb::dbInst_create $block $cell_master ${prefix}_${kind}_$number]
                $instance setLocation $left [expr {round($y * $dbu)}]
                $instance setPlacementStatus PLACED
                if {$group ne "NULL"} {
                    $group addInst $instance
                }
                incr left [$cell_master getWidth]
                foreach term [$instance getITerms] {
                    set mterm [$term getMTerm]
                    if {[$mterm getIoType] ne "INPUT"} continue
                    if {[$mterm getSigType] eq "CLOCK"} {
                        $term connect $clock_net
                    } elseif {[$mterm getSigType] eq "SIGNAL"} {
                        lappend inputs $term
                    }
                }
                lappend created $instance
            }
        }

        # Tie the inputs low, a tie cell for each group of eight pins. A net never takes the name of an
        # instance, since a parasitics reader then takes its nodes for that instance's pins.
        set tie_master [$db findMaster sg13g2_tielo]
        for {set first 0; set tie 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout; incr tie} {
            set instance [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie]
            $instance setLocation $left [expr {round($y * $dbu)}]
            $instance setPlacementStatus PLACED
            if {$group ne "NULL"} {
                $group addInst $instance
            }
            incr left [$tie_master getWidth]
            set net [odb::dbNet_create $block ${prefix}_low_$tie]
            [$instance findITerm L_LO] connect $net
            foreach term [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
                $term connect $net
            }
            $net setDoNotTouch 1
            lappend created $instance
        }
    }
    global_connect
    puts "Spares: [llength $created] cells in [llength $sites] clusters"
    return $created
}

# Fix the legal spares, keep repair off every spare but the flops, which the clock tree builder must
# be free to read, and write their list with locations for metal-only changes
proc place_spares_fixed {spares file} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set channel [open $file w]
    puts $channel "# Spare cells: generated by flow/v2_0/spares.tcl at detailed placement"
    puts $channel "# instance master x_um y_um orientation"
    set area 0.0
    foreach instance $spares {
        $instance setPlacementStatus FIRM
        set master [$instance getMaster]
        if {![string match sg13g2_sdf* [$master getName]]} {
            $instance setDoNotTouch 1
        }
        lassign [$instance getLocation] x y
        puts $channel [format "%s %s %.2f %.2f %s" [$instance getName] [$master getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$instance getOrient]]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    close $channel
    puts [format "Spares: %d cells fixed, %.0f um2, listed in %s" [llength $spares] $area $file]
}

# Report how far the placed logic lies from the nearest spare cluster's centre
proc report_spare_reach {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set clusters {}
    foreach instance [$block getInsts] {
        if {[regexp {^(spare_.+_\d+)_[a-z]+_\d+$} [$instance getName] -> cluster]} {
            dict lappend clusters $cluster [[$instance getBBox] xCenter] [[$instance getBBox] yCenter]
        }
    }
    set centres {}
    dict for {cluster points} $clusters {
        set sum_x 0.0
        set sum_y 0.0
        foreach {x y} $points {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lappend centres [expr {2.0 * $sum_x / [llength $points]}] [expr {2.0 * $sum_y / [llength $points]}]
    }
    set distances {}
    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        if {[$master isBlock] || [string match spare_* [$instance getName]]} continue
        set x [[$instance getBBox] xCenter]
        set y [[$instance getBBox] yCenter]
        set nearest 1e30
        foreach {cx cy} $centres {
            set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
        lappend distances [expr {$nearest / $dbu}]
    }
    set distances [lsort -real $distances]
    set count [llength $distances]
    puts [format "Spare reach: %d cells, %d clusters, nearest centre median %.0f um, 99%% within %.0f um, farthest %.0f um" \
        $count [dict size $clusters] [lindex $distances [expr {$count / 2}]] [lindex $distances [expr {int(0.99 * $count)}]] [lindex $distances end]]
}
