# Modes and corners of the back end

source flow/design.tcl
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
# The sign-off's four modes, and the scan enable's arrival, which repair times in a mode of its own
set signoff_modes {func shift capture mbist}
set modes [list {*}$signoff_modes scan_enable]

# Cell and SRAM views of each corner. The SRAMs have no -40 C view, so their -55 C one stands in.
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# Read the Liberty of both corners, slow first
proc read_corners {} {
    global pdk macro_masters corner_views
    dict for {corner views} $corner_views {
        lassign $views cells srams
        read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
        foreach macro $macro_masters {
            read_liberty $pdk/sg13g2_sram/lib/${macro}_$srams.lib
        }
    }
}

# Read each mode's constraints and time it at both corners, one scene each
proc define_scenes {mode_list} {
    global macro_masters corner_views
    foreach mode $mode_list {
        read_sdc -mode $mode constraints/$mode.sdc
        if {[sta::find_scene ${mode}_slow] ne "NULL"} continue
        dict for {corner views} $corner_views {
            lassign $views cells srams
            set libraries [list sg13g2_stdcell_$cells]
            foreach macro $macro_masters {
                lappend libraries ${macro}_$srams
            }
            define_scene ${mode}_$corner -mode $mode -liberty $libraries
        }
    }
    set_wire_values
}

# Extract the routed layout with the kit's rules. Write the nominal parasitics, and a copy for each
# corner beside them with its capacitance unit scaled.
proc extract_corners {spef args} {
    global extraction_rules capacitance_scale
    extract_parasitics -ext_model_file $extraction_rules {*}$args
    write_spef $spef
    set channel [open $spef]
    set text [read $channel]
    close $channel
    require {[string first "*C_UNIT 1 PF" $text] >= 0} "$spef has no capacitance unit of 1 PF"
    foreach corner {slow fast} {
        set channel [open [file rootname $spef]_$corner.spef w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $capacitance_scale $corner] PF"]
        close $channel
    }
}

# Read each corner's parasitics into the scenes of the given modes
proc read_corners_parasitics {spef mode_list} {
    foreach mode $mode_list {
        foreach corner {slow fast} {
            read_spef -corner ${mode}_$corner [file rootname $spef]_$corner.spef
        }
    }
}

# Open a stage's checkpoint at both corners with the given modes and the wire values
proc open_scenes {stage mode_list} {
    global build
    read_corners
    read_db $build/$stage/xpic.odb
    define_scenes $mode_list
}

# Print setup and hold of every scene: worst slack and total negative slack in ns
proc report_scenes {label} {
    puts "$label: scene, setup WNS, setup TNS, hold WNS, hold TNS (ns)"
    foreach scene [sta::scenes] {
        set row [list [$scene name]]
        foreach side {max min} {
            lappend row [format %.3f [expr {1e9 * [sta::worst_slack_scene $scene $side]}]]
            lappend row [format %.3f [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
        }
        puts [format "%-14s %9s %11s %9s %11s" {*}$row]
    }
}

# Apply the tool set's own settings that the database keeps, where it has a hook for them
proc apply_tool_settings {} {
    if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
        source $::env(STAGE_HOOK)
    }
}

# Raise the hold uncertainty at the SRAMs' clock pins to 0.1 ns in every mode, so that repair leaves
# about 0.1 ns of hold in hand at their inputs. The SDC's 0.05 ns stays at every other pin.
proc add_sram_hold_margin {} {
    global modes
    set pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "is_clock"]
    foreach mode $modes {
        if {$mode eq "scan_enable" || [sta::find_scene ${mode}_slow] eq "NULL"} continue
        set_mode $mode
        set_clock_uncertainty -hold 0.1 $pins
    }
    puts "Hold margin at [llength $pins] SRAM clock pins"
}
