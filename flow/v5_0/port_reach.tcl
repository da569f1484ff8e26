# Port reach of a placed layout

source flow/design.tcl
read_abstracts
read_libraries
if {[info exists ::env(DEF)]} {
    read_def $::env(DEF)
} else {
    read_db $::env(DATABASE)
}
read_sdc constraints/func.sdc
set_wire_values
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Give the port groups with their budgets
set groups {
    "stream inputs" {in_valid in_first in_chan* in_h_* in_v_* out_ready} "2.9 ns in"
    "stream outputs" {in_ready out_valid out_first out_chan* out_h_* out_v_*} "3.3 ns out"
    "bus inputs" {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready} "11 ns in"
    "bus outputs" {ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq} "11 ns out"
}

# Measure each port's worst path and the distance from the pin to the register at its other end
proc location {pin} {
    set term [$::block findITerm [get_full_name $pin]]
    if {$term eq "NULL"} {
        set port [$::block findBTerm [get_full_name $pin]]
        lassign [[lindex [$port getBPins] 0] getBBox] box
        set box [[lindex [$port getBPins] 0] getBBox]
        return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
    }
    lassign [$term getAvgXY] found x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}
puts [format "%-16s %-11s %5s %9s %12s  %s" group budget ports "slack ns" "farthest um" "worst path"]
foreach {name patterns budget} $groups {
    set ports [get_ports $patterns]
    set worst {}
    set farthest 0.0
    foreach port $ports {
        set direction [get_property $port direction]
        set paths [expr {$direction eq "input" ? [find_timing_paths -from $port -path_delay max] : \
            [find_timing_paths -to $port -path_delay max]}]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set other [expr {$direction eq "input" ? [get_property $path endpoint] : [get_property $path startpoint]}]
        lassign [location $port] port_x port_y
        lassign [location $other] other_x other_y
        set distance [expr {abs($port_x - $other_x) + abs($port_y - $other_y)}]
        set farthest [expr {max($farthest, $distance)}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack "[get_full_name $port] [expr {$direction eq "input" ? "to" : "from"}] [get_full_name $other]"]
        }
    }
    require {$worst ne ""} "no timed path at the $name"
    puts [format "%-16s %-11s %5d %9.3f %12.0f  %s" $name $budget [llength $ports] [lindex $worst 0] $farthest [lindex $worst 1]]
}
