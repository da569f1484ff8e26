# Detailed placement

source flow/design.tcl
read_libraries
read_db build/stitch/xpic.odb
source $platform/setRC.tcl

# Time all four modes at the slow corner, one scene each, so that repair serves every mode
set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macro_masters {
    lappend libraries [kit_view lib ${macro}_slow_1p08V_125C.lib]
}
foreach mode {func shift capture mbist} {
    read_sdc -mode $mode constraints/$mode.sdc
    define_scene $mode -mode $mode -liberty $libraries
}

# Put each cell that repair adds into a channel's fence group when its loads all lie in that group or
# on the two macros that face the fence. Repair gives its cells no group, and the legalizer would move
# them out of the channel, so that the macros' tie cells and the wrappers' buffers would drive wires
# along its whole length. Cells of the netlist keep the groups that placement gave them.
set block [ord::get_db_block]
set fences [lmap region [$block getRegions] { list [lindex [$region getGroups] 0] [lindex [$region getBoundaries] 0] }]
set halo [expr {round(5.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set facing {}
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    set macro [$instance getBBox]
    foreach fence $fences {
        lassign $fence group box
        if {[$macro xMax] <= [$box xMin] || [$macro xMin] >= [$box xMax]} continue
        if {abs([$macro yMin] - [$box yMax]) <= $halo || abs([$macro yMax] - [$box yMin]) <= $halo} {
            dict set facing $instance $group
        }
    }
}
set netlist_cells {}
foreach instance [$block getInsts] {
    dict set netlist_cells $instance 1
}
proc adopt_cells {} {
    set adopted 0
    set grown 1
    while {$grown} {
        set grown 0
        foreach instance [$::block getInsts] {
            if {[$instance getGroup] ne "NULL" || [dict exists $::netlist_cells $instance]} continue
            set groups {}
            foreach term [$instance getITerms] {
                if {![$term isOutputSignal] || [set net [$term getNet]] eq "NULL"} continue
                if {[llength [$net getBTerms]]} { lappend groups NULL }
                foreach load [$net getITerms] {
                    if {$load eq $term} continue
                    set load_cell [$load getInst]
                    lappend groups [expr {[dict exists $::facing $load_cell] ? [dict get $::facing $load_cell] : [$load_cell getGroup]}]
                }
            }
            set groups [lsort -unique $groups]
            if {[llength $groups] == 1 && $groups ne "NULL"} {
                $groups addInst $instance
                incr adopted
                set grown 1
            }
        }
    }
    puts "Put $adopted new cells into the channel fences"
}

# Repair slew, load and fanout: this builds the buffer tree of scan_enable and of the other wide nets
estimate_parasitics -placement
repair_design
adopt_cells

# Legalize, repair setup with ideal clocks, and legalize again
detailed_placement
estimate_parasitics -placement
repair_timing -setup
adopt_cells
detailed_placement
improve_placement
check_placement -verbose

# Report the placed setup slack of each mode
estimate_parasitics -placement
foreach scene [sta::scenes] {
    puts [format "%-8s WNS %8.3f ns  TNS %10.3f ns" [$scene name] \
        [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
}
report_design_area

# Drop the channel fences now that every cell is legal. The clock tree and the later repairs add cells
# that join no group, and the legalizer would move them out of the channels that they serve. The
# placement blockages stay and keep the rest of each column free.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

write_db build/dplace/xpic.odb
write_def build/dplace/xpic.def
