# Cell area by kind and origin

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/final/xpic.odb"}]
if {![file isfile $database]} {
    error "no database at $database"
}
puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Add one cell to a table of counts and areas
proc tally {table key area} {
    upvar $table counts
    if {![dict exists $counts $key]} {
        dict set counts $key {0 0.0}
    }
    lassign [dict get $counts $key] count sum
    dict set counts $key [list [incr count] [expr {$sum + $area}]]
}

# Print a table, rows in the order given or by area
proc print_table {title table {order given}} {
    puts ""
    puts [format "%-28s %8s %12s" $title cells um2]
    set keys [dict keys $table]
    if {$order eq "area"} {
        set ranked [lmap key $keys { list [lindex [dict get $table $key] 1] $key }]
        set keys [lmap entry [lsort -real -decreasing -index 0 $ranked] { lindex $entry 1 }]
    }
    foreach key $keys {
        lassign [dict get $table $key] count area
        puts [format "  %-26s %8d %12.0f" $key $count $area]
    }
}

# Name the kind of a master
proc cell_kind {master} {
    switch -glob $master {
        sg13g2_sdf* { return "scan flops" }
        sg13g2_df* { return "other flops" }
        sg13g2_dlygate* { return "delay cells" }
        sg13g2_dl* { return "lockup latches" }
        *lgcp* { return "clock gates" }
        sg13g2_tie* { return "tie cells" }
        sg13g2_buf_* { return "buffers" }
        sg13g2_inv_* { return "inverters" }
        sg13g2_antenna* { return "antenna diodes" }
        default { return "combinational logic" }
    }
}

# Name the origin of a cell from its instance name. Tie cells are named after the cell that they
# first served, so they are told apart by their master.
proc cell_origin {name master} {
    switch -regexp -- $name {
        {^spare_} { return "spare_*" }
        {^scan_} { return "scan_* (scan logic)" }
        {_scan_enable\d*$} { return "*_scan_enable" }
    }
    if {[string match sg13g2_tie* $master]} {
        return "tie cells per pin"
    }
    switch -regexp -- $name {
        {^rebuffer\d} { return "rebuffer*" }
        {^remap\d} { return "remap*" }
        {^max_length\d} { return "max_length*" }
        {^fanout\d} { return "fanout*" }
        {^(load_slew|max_cap|wire)\d} { return "load_slew*/max_cap*/wire*" }
        {^(input\d|output\d|port_)} { return "input*/output*/port_*" }
        {^clkbuf} { return "clkbuf*" }
        {^clock_} { return "clock_*" }
        {^hold\d} { return "hold*" }
        {^ANTENNA} { return "ANTENNA*" }
        {^(_\d|u_)} { return "netlist" }
    }
    regsub {\d.*$} $name {} prefix
    return "$prefix* (other)"
}

# Tell whether a pin is the clock pin of a register or a macro
proc is_register_clock {term} {
    set master [[$term getInst] getMaster]
    expr {[[$term getMTerm] getSigType] eq "CLOCK" && ([$master isSequential] || [$master isBlock])}
}

# Sum the standard cells by kind and origin
set kinds {}
foreach kind {"scan flops" "other flops" "lockup latches" "clock gates" "tie cells" "buffers" "inverters"
    "delay cells" "antenna diodes" "combinational logic"} {
    dict set kinds $kind {0 0.0}
}
set origins {}
set scan_sizes {}
set cell_count 0
set cell_area 0.0
set clock_cells {}
set tie_cells {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [string match sg13g2_fill_* $master_name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    set kind [cell_kind $master_name]
    tally kinds $kind $area
    tally origins [cell_origin [$instance getName] $master_name] $area
    if {$kind eq "scan flops"} {
        tally scan_sizes $master_name $area
    }
    if {$kind eq "tie cells"} {
        lappend tie_cells $instance
    }
    if {[regexp {^(clkbuf|clock_)} [$instance getName]]} {
        lappend clock_cells [list $instance $area]
    }
}
puts [format "Standard cells: %d cells, %.0f um2 (macros and fill excluded)" $cell_count $cell_area]
print_table "By kind" $kinds
print_table "By origin" $origins area

# Count the pins that each tie cell drives
set tie_loads {}
foreach count {none 1 2 3 4 5 6 7 8 "over 8"} {
    dict set tie_loads $count 0
}
set macro_ties 0
set macro_single 0
foreach instance $tie_cells {
    set loads 0
    set macro_loads 0
    foreach term [$instance getITerms] {
        if {![$term isOutputSignal] || [set net [$term getNet]] eq "NULL"} continue
        foreach load [$net getITerms] {
            if {$load eq $term} continue
            incr loads
            if {[[[$load getInst] getMaster] isBlock]} {
                incr macro_loads
            }
        }
    }
    if {$loads == 0} {
        dict incr tie_loads none
        continue
    }
    dict incr tie_loads [expr {$loads > 8 ? "over 8" : $loads}]
    if {$macro_loads == $loads} {
        incr macro_ties
        if {$loads == 1} {
            incr macro_single
        }
    }
}
puts ""
puts "Tie cells by pins driven"
dict for {count ties} $tie_loads {
    puts [format "  %-8s %6d" $count $ties]
}
puts "  $macro_ties tie cells drive macro pins only, $macro_single of them a single pin"

# Split the clock cells into leaves and inner cells
set leaves {}
set inner {}
set leaf_sinks 0
set leaf_count 0
foreach entry $clock_cells {
    lassign $entry instance area
    set sinks {}
    foreach term [$instance getITerms] {
        if {![$term isOutputSignal] || [set net [$term getNet]] eq "NULL"} continue
        foreach load [$net getITerms] {
            if {$load ne $term} {
                lappend sinks $load
            }
        }
    }
    set leaf [expr {[llength $sinks] > 0}]
    foreach load $sinks {
        if {![is_register_clock $load]} {
            set leaf 0
            break
        }
    }
    if {$leaf} {
        tally leaves [[$instance getMaster] getName] $area
        incr leaf_count
        incr leaf_sinks [llength $sinks]
    } else {
        tally inner [[$instance getMaster] getName] $area
    }
}
print_table "Clock tree leaves" $leaves area
if {$leaf_count} {
    set mean [expr {double($leaf_sinks) / $leaf_count}]
    puts [format "  %d leaves drive %d clock pins, %.1f each" $leaf_count $leaf_sinks $mean]
}
print_table "Inner clock cells" $inner area

# Show the sizes of the scan flops
print_table "Scan flops by size" $scan_sizes
puts ""
puts "Done $database"
