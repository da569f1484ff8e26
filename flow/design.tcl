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
# Open a stage's checkpoint with its libraries, the functional constraints and the wire values
proc open_stage {stage} {
    global platform
    read_libraries
    read_db build/$stage/xpic.odb
    read_sdc constraints/func.sdc
    source $platform/setRC.tcl
}

# Stop the run when a check fails
proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "check failed: $message"
    }
}
