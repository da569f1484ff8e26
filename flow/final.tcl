# Final layout and hand-off views

source flow/scenes.tcl
set ::clock_tree_built 1
set final $build/final
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "eco"}]

# Write one corner's Liberty view in a session of its own: with several corners loaded, the fast view
# would get the slow clock-to-output
if {[info exists ::env(CORNER)]} {
    set views {
        slow {slow_1p08V_125C slow_1p08V_125C}
        typ {typ_1p20V_25C typ_1p20V_25C}
        fast {fast_1p32V_m40C fast_1p32V_m55C}
    }
    lassign [dict get $views $::env(CORNER)] cells srams
    read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    foreach macro $macro_masters {
        read_liberty $pdk/sg13g2_sram/lib/${macro}_$srams.lib
    }
    read_db $final/xpic.odb
    read_sdc constraints/func.sdc
    read_spef [expr {$::env(CORNER) eq "typ" ? "$final/xpic.spef" : "$final/xpic_$::env(CORNER).spef"}]

    # Drop the driving cell of the inputs, which the model would count into every arc of the port
    set_drive 0 [all_inputs]

    write_timing_model -library_name xpic_$::env(CORNER) -cell_name xpic $final/xpic_$::env(CORNER).lib
    exit
}

open_scenes $stage $modes

# Write the layout and the netlist before extraction
write_db $final/xpic.odb
write_def $final/xpic.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $final/xpic.v

# Write each mode's constraints as they apply to the layout
foreach mode $signoff_modes {
    write_sdc -mode $mode $final/xpic_$mode.sdc
}

# Write the abstract for the chip's floorplan
write_abstract_lef -bloat_occupied_layers $final/xpic.lef

# Extract the parasitics, nominal and for each corner. A layout that still has opens or shorts keeps its
# parasitics too, so that the views of the best routed database can be handed on, and the sign-off's
# routing check judges the faults.
extract_corners $final/xpic.spef -allow_connection_faults
