# Global placement, release 5.0

source flow/design.tcl
open_stage scan

# Apply the tool set's own settings, as the later stages do
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
    source $::env(STAGE_HOOK)
}
set block [ord::get_db_block]
set halo [expr {round(5.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]

# Collect a pair's wrapper cells: the registers named after its two wrappers, and the unnamed cells
# that serve only the pair, whose loads all lie in it and which take an input from it or its macros
proc pair_cells {upper lower} {
    set wrappers [lmap macro [list $upper $lower] { regsub {\.u_sram$} $macro {} }]
    set named {}
    foreach instance [$::block getInsts] {
        set name [$instance getName]
        if {[[$instance getMaster] isBlock]} continue
        if {[string match "[lindex $wrappers 0].*" $name] || [string match "[lindex $wrappers 1].*" $name]} {
            dict set named $instance 1
        }
    }
    set seeds [dict merge $named [dict create [$::block findInst $upper] 1 [$::block findInst $lower] 1]]

    # Take in the drivers whose loads all lie in the pair, working back from it
    set inside $seeds
    set grown 1
    while {$grown} {
        set grown 0
        foreach instance [dict keys $inside] {
            foreach term [$instance getITerms] {
                if {![$term isInputSignal]} continue
                set net [$term getNet]
                if {$net eq "NULL" || [$net getITermCount] > 80} continue
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                set candidate [$driver getInst]
                if {[dict exists $inside $candidate] || [regexp {^u_} [$candidate getName]]} continue
                set contained [expr {[llength [$net getBTerms]] == 0}]
                foreach load [$net getITerms] {
                    if {$load ne $driver && ![dict exists $inside [$load getInst]]} {
                        set contained 0
                    }
                }
                if {$contained} {
                    dict set inside $candidate 1
                    set grown 1
                }
            }
        }
    }

    # Keep those of them that the pair feeds, so that the clients' own logic stays with the clients
    set members $named
    set grown 1
    while {$grown} {
        set grown 0
        foreach instance [dict keys $inside] {
            if {[dict exists $seeds $instance] || [dict exists $members $instance]} continue
            foreach term [$instance getITerms] {
                set net [$term getNet]
                if {![$term isInputSignal] || $net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
                if {[dict exists $members [$driver getInst]] || [dict exists $seeds [$driver getInst]]} {
                    dict set members $instance 1
                    set grown 1
                    break
                }
            }
        }
    }
    dict keys $members
}

# Fill each channel's fence with its pair's cells. The pair is the two macros that face the fence
# across their halos, above and below it or, turned, beside it.
proc facing_macros {box} {
    set pair {}
    foreach instance [$::block getInsts] {
        if {![[$instance getMaster] isBlock]} continue
        set macro [$instance getBBox]
        set across [expr {[$macro xMax] > [$box xMin] && [$macro xMin] < [$box xMax]}]
        set along [expr {[$macro yMax] > [$box yMin] && [$macro yMin] < [$box yMax]}]
        if {($across && (abs([$macro yMin] - [$box yMax]) <= $::halo || abs([$macro yMax] - [$box yMin]) <= $::halo)) ||
            ($along && (abs([$macro xMin] - [$box xMax]) <= $::halo || abs([$macro xMax] - [$box xMin]) <= $::halo))} {
            lappend pair [$instance getName]
        }
    }
    return $pair
}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set pair [facing_macros $box]
    require {[llength $pair] == 2} "fence [$region getName] faces [llength $pair] macros"
    set group [odb::dbGroup_create $region [$region getName]]
    set members [pair_cells {*}$pair]
    foreach instance $members {
        $group addInst $instance
    }
    puts [format "%-11s fence holds %d cells of %s" [$region getName] [llength $members] [join $pair " and "]]
}

# Spread the cells for timing, with the functional constraints and ideal clocks. A target density of 0.45
# halved the global router's overflow at the east channel mouths, against 0.6.
set known_cells [present_cells]

# Give every tied pin a tie cell of its own beside it. One tie cell for the whole block fanned out through
# the central region, and its buffered branches entered each east channel some 40 times.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Share one tie cell among up to eight neighbouring pins of a macro, and keep repair off the shared
# ties. The macro pins lie along one edge about a micron apart, and a tie cell for each pin took 1,494
# cells in release 1.0. Repair would split the shared ties again.
set shared_ties 0
set macros {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        lappend macros $instance
    }
}
foreach instance $macros {
    foreach tie_master {sg13g2_tielo sg13g2_tiehi} {
        set tied {}
        foreach term [$instance getITerms] {
            if {![$term isInputSignal] || [set net [$term getNet]] eq "NULL" || [$net getITermCount] != 2} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie_master} continue
            lassign [$term getAvgXY] found x y
            lappend tied [list $x $y $term $net [$driver getInst]]
        }
        set tied [lsort -integer -index 0 [lsort -integer -index 1 $tied]]
        for {set start 0} {$start < [llength $tied]} {incr start 8} {
            set group [lrange $tied $start [expr {$start + 7}]]
            set kept_net [lindex $group 0 3]
            foreach entry [lrange $group 1 end] {
                lassign $entry x y term net tie
                $term disconnect
                $term connect $kept_net
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                incr shared_ties
            }
            set_dont_touch [get_cells [[lindex $group 0 4] getName]]
            set_dont_touch [get_nets [$kept_net getName]]
        }
    }
}
puts "Removed $shared_ties tie cells of macro pins that a neighbour's tie now serves"

# Feed each channel's scan enables through a buffer of their own at its mouth, so that one branch of the
# enable tree enters each channel instead of some 80. Timing-driven placement removes buffers that it
# did not make, so these stay untouchable until detailed placement.
set enable_net [$block findNet scan_shift]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]
    set loads {}
    foreach term [$enable_net getITerms] {
        if {[[$term getInst] getGroup] eq $group} {
            lappend loads [get_pins [$term getName]]
        }
    }
    # A turned channel, taller than wide, takes its buffer at its middle
    set core [$block getCoreArea]
    if {[$box dy] > [$box dx]} {
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    } else {
        set mouth_x [expr {[$box xMin] == [$core xMin] ? [$box xMax] - 20 * $dbu : [$box xMin] + 20 * $dbu}]
        set location [list [expr {double($mouth_x) / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set name "[$region getName]_scan_enable"
    set_dont_touch [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location $location -buffer_name $name -net_name $name]
    puts "[$region getName]: [llength $loads] scan enables behind one buffer"
}
adopt_cells $known_cells
set known_cells [present_cells]
global_placement -timing_driven -density 0.45 -random_seed 1

# Take the buffers that timing-driven placement kept into the fences that they serve. Left out, the
# buffers on the SRAMs' read data stood beyond the east mouths, and each of those nets crossed a
# mouth twice. The stitch stage's legalization moves them into their fences.
adopt_cells $known_cells

# Report the placed timing
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db build/place/xpic.odb
