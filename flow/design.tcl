# Design and kit files

# Take the kit's views from its flow platform, as sign-off does, and from the PDK where the platform has none
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
proc kit_view {kind file} {
    set own $::platform/$kind/$file
    expr {[file exists $own] ? $own : "$::pdk/sg13g2_sram/$kind/$file"}
}
set_thread_count 8

# Read the technology, cell and macro abstracts
proc read_abstracts {} {
    global platform macro_masters
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macro_masters {
        read_lef [kit_view lef $macro.lef]
    }
}

# Read the slow corner, which every stage up to detailed placement times against
proc read_libraries {} {
    global platform macro_masters
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro $macro_masters {
        read_liberty [kit_view lib ${macro}_slow_1p08V_125C.lib]
    }
}

# Stop the run when a check fails
proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "check failed: $message"
    }
}

# Extraction rules of the kit, which are nominal. The kit's minimum and maximum rule sets for Magic hold
# about 12% less and more capacitance, so each corner's extracted capacitance is scaled by as much, as the
# sign-off does.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Set the wire values of every scene. The cuts take the resistance of the kit's technology LEF
# (libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef) in kohm, which the database keeps for the extraction,
# because the platform's setRC.tcl gives a tenth of it. The values per um are fitted to the kit's
# extraction of the routed layout, as the run record Extraction against the sign-off's shows. Every scene
# takes the slow corner's, because values that differ by scene made the router's estimate fall back to
# gcell centers, which gave short nets twice their capacitance.
proc set_wire_values {} {
    global capacitance_scale
    foreach {layer resistance} {Cont 0.022 Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020 TopVia1 0.004 TopVia2 0.0022} {
        set_layer_rc -via $layer -resistance $resistance
    }
    set via [[ord::get_db_tech] findLayer Via1]
    require {abs([$via getResistance] - 20.0) < 1e-6} "Via1 has [$via getResistance] ohm, so the Liberty's units were not read"
    set scale [dict get $capacitance_scale slow]
    foreach {layer resistance capacitance} {
        Metal1 0.6875e-3 0.169e-3
        Metal2 0.44e-3 0.169e-3
        Metal3 0.44e-3 0.162e-3
        Metal4 0.44e-3 0.149e-3
        Metal5 0.44e-3 0.159e-3
    } {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$scale * $capacitance}]
    }
    set_wire_rc -signal -resistance 1.5e-3 -capacitance [expr {$scale * 0.26e-3}]
    set_wire_rc -clock -resistance 2.6e-3 -capacitance [expr {$scale * 0.145e-3}]
}

# Open a stage's checkpoint with its libraries, the functional constraints and the wire values
proc open_stage {stage} {
    read_libraries
    read_db build/$stage/xpic.odb
    read_sdc constraints/func.sdc
    set_wire_values
}

# List the cells of the block, to tell later the ones that a step adds
proc present_cells {} {
    set cells {}
    foreach instance [[ord::get_db_block] getInsts] {
        dict set cells $instance 1
    }
    return $cells
}

# Put each group of added cells that share nets into a channel's fence group when every other cell on
# their nets lies in that group or is one of the two macros that face the fence. Repair and
# timing-driven placement give their buffers no group, and the legalizer would keep them out of the
# channel, so that a macro pin's net would leave through the mouth to a buffer and come back. A
# buffer that a central driver feeds stays at the mouth, since moved into the fence it would leave the
# driver a long wire after the last repair. With through_ports, a port on a net does not stop it, so
# that a port's buffer joins the fence of the cells that it serves.
proc adopt_cells {known {through_ports 0}} {
    set block [ord::get_db_block]
    set halo [expr {round(5.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set facing {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        set box [lindex [$region getBoundaries] 0]
        foreach instance [$block getInsts] {
            if {![[$instance getMaster] isBlock]} continue
            set macro [$instance getBBox]
            if {[$macro xMax] <= [$box xMin] || [$macro xMin] >= [$box xMax]} continue
            if {abs([$macro yMin] - [$box yMax]) <= $halo || abs([$macro yMax] - [$box yMin]) <= $halo} {
                dict set facing $instance $group
            }
        }
    }

    # Collect the added cells without a group
    set added {}
    foreach instance [$block getInsts] {
        if {[$instance getGroup] eq "NULL" && ![dict exists $known $instance] && ![[$instance getMaster] isBlock]} {
            dict set added $instance 1
        }
    }

    # Walk each set of added cells joined by nets, and note the groups of the other cells on those nets
    set adopted 0
    set seen {}
    foreach start [dict keys $added] {
        if {[dict exists $seen $start]} continue
        dict set seen $start 1
        set members [list $start]
        set groups {}
        for {set index 0} {$index < [llength $members]} {incr index} {
            foreach term [[lindex $members $index] getITerms] {
                if {![$term isOutputSignal] && ![$term isInputSignal]} continue
                if {[set net [$term getNet]] eq "NULL"} continue
                if {[llength [$net getBTerms]] && !$through_ports} { dict set groups NULL 1 }
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {[dict exists $added $cell]} {
                        if {![dict exists $seen $cell]} {
                            dict set seen $cell 1
                            lappend members $cell
                        }
                    } elseif {[dict exists $facing $cell]} {
                        dict set groups [dict get $facing $cell] 1
                    } else {
                        dict set groups [$cell getGroup] 1
                    }
                }
            }
        }
        set groups [dict keys $groups]
        if {[llength $groups] == 1 && $groups ne "NULL"} {
            foreach cell $members {
                $groups addInst $cell
                incr adopted
            }
        }
    }
    puts "Put $adopted new cells into the channel fences"
}
