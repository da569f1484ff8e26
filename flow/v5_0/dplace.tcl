# Detailed placement, release 5.0

source flow/design.tcl
read_libraries
read_db build/stitch/xpic.odb
set_wire_values

# Apply the tool set's own settings, as the later stages do
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
    source $::env(STAGE_HOOK)
}

# Time all four modes at the slow corner, one scene each, so that repair serves every mode, and the scan
# enable's arrival, which no mode times
set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macro_masters {
    lappend libraries [kit_view lib ${macro}_slow_1p08V_125C.lib]
}
foreach mode {func shift capture mbist scan_enable} {
    read_sdc -mode $mode constraints/$mode.sdc
    define_scene $mode -mode $mode -liberty $libraries
}

# Put each cell that repair adds into a channel's fence group when its loads all lie in that group or
# on the two macros that face the fence. Cells of the netlist keep the groups that placement gave them.
set block [ord::get_db_block]
set known_cells [present_cells]
foreach instance [$block getInsts] {
    if {[string match *_scan_enable* [$instance getName]]} {
        unset_dont_touch [get_cells [$instance getName]]
    }
}

# Buffer every port, so that no port meets logic directly. A buffer that serves a pair's channel joins
# its fence, as the in_* ports' buffers at the overlap channel do.
buffer_ports -inputs -outputs
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} continue
    if {[$port getIoType] eq "INPUT"} {
        set loads [$net getITerms]
        if {[llength $loads] == 0} continue
        if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    } else {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
            && [llength [$net getITerms]] == 1} continue
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name port_buffer -net_name port_net
    puts "Buffered [$port getName] by hand"
}
adopt_cells $known_cells 1

# Keep repair off the nets between the ports and their buffers, or it hangs loads on the port again
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$port getName] ni $clock_ports} {
        $net setDoNotTouch 1
    }
}

# Repair slew, load, fanout and long wires: this builds the buffer tree of the scan enable and of the
# other wide nets. The wire limit also serves the nets that case analysis holds constant in every
# mode, such as the scan hold of the macro enables, whose slew the repair does not see.
estimate_parasitics -placement
repair_design -max_wire_length 600
adopt_cells $known_cells

# Add the spare clusters, which later stages leave where they are
source flow/v5_0/spares.tcl
set spares [place_spares]
foreach instance $spares {
    dict set known_cells $instance 1
}

# Legalize, fix the spares, repair setup with ideal clocks, and legalize again. The MBIST enable reaches
# the launch words of all 14 wrappers, up to 1.8 mm away in a half cycle, and gets repeaters of its own
# first: on its repaired buffers it missed by over 1 ns, and repair then gave up on every path.
detailed_placement
place_spares_fixed $spares build/dplace/spares.txt
source flow/v5_0/repeaters.tcl
drive_far_loads {u_mbist.bist_enable$_DFFE_PP0P_/Q}
estimate_parasitics -placement
repair_timing -setup
adopt_cells $known_cells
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
report_spare_reach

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
