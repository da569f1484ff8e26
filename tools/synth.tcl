# Synthesis of xpic
lassign $argv out_dir style
set sources [lrange $argv 2 end]
set_thread_count 8

# Read the slow corner, cells first so that they set the units, from the kit's flow platform and, for the
# macro that it lacks, from the PDK
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    set view $platform/lib/${macro}_slow_1p08V_125C.lib
    read_liberty [expr {[file exists $view] ? $view : "$pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"}]
}
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef

# Bar pads, scan cells, latches, delay cells and the plain clock gate.
# The scan stage swaps only dfrbp and dfrbpq flops, and hold repair alone places delay cells.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the RTL under its own name for the register-level comparison at sign-off
read_rtl -top xpic {*}$sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$style eq "units"} {
    set_keep_hierarchy -all
}

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Count the cells of each unit, macros aside
if {$style eq "units"} {
    synthesize
    report_cell_usage > $out_dir/cells_by_module.rpt
    set counts {}
    foreach cell [get_cells *] {
        if {[get_property $cell is_macro]} continue
        set name [get_full_name $cell]
        dict incr counts [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top level"}]
    }
    set table [open $out_dir/cells_by_unit.rpt w]
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        puts $table [format "%-20s %7d" $unit $count]
    }
    set total 0
    foreach count [dict values $counts] {
        incr total $count
    }
    puts $table [format "%-20s %7d" total $total]
    close $table
    exit
}

synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
report_check_types > $out_dir/limits.rpt
write_netlist $out_dir/xpic.v
