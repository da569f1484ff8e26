# Floorplan, release 2.0

source flow/design.tcl

# Read the kit and the synthesized netlist
read_abstracts
read_libraries
read_verilog build/synth/xpic.v
link_design xpic
read_sdc constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc inst {name} {
    set found [$::block findInst $name]
    require {$found ne "NULL"} "no instance $name"
    return $found
}

# Measure the cell area as it will stand after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [$db findMaster [regsub {^sg13g2_(dfrbpq?_[12])$} [$master getName] {sg13g2_s\1}]]
    if {$twin ne "NULL"} {
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}
puts [format "Cell area %.0f um2 with scan flops, macro area %.0f um2" $cell_area $macro_area]

# Find the macros' pin edge.
# The upper macro of a pair faces its pins down into the channel and the lower one faces them up.
set sram [[inst u_fwd_bank_0.u_sram] getMaster]
set pin_y 0.0
set pin_count 0
foreach term [$sram getMTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    set box [$term getBBox]
    set pin_y [expr {$pin_y + [microns [$box yMin]]}]
    incr pin_count
}
if {$pin_y / $pin_count < [microns [$sram getHeight]] / 2} {
    set upper_orient R0
    set lower_orient MX
} else {
    set upper_orient MX
    set lower_orient R0
}
puts "Macro pins face [expr {$upper_orient eq "R0" ? "down" : "up"}] in R0: upper macros $upper_orient, lower macros $lower_orient"

# Count the nets that each channel carries: the signal nets on its pair's macro pins and its ports
proc channel_nets {upper lower ports} {
    set nets {}
    foreach name [list $upper $lower] {
        foreach term [[inst $name] getITerms] {
            if {[$term getSigType] ne "SIGNAL"} continue
            set net [$term getNet]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
            dict set nets [$net getName] 1
        }
    }
    expr {[dict size $nets] + [llength $ports]}
}

# Size each channel at 70% of the horizontal Metal3 and Metal5 tracks at its mouth.
# Metal5 loses the tracks under the supply straps, two straps of 1.6 um in every 30.24 um.
set track_pitch 0.42
set strap_share [expr {2 * (1.6 + 2 * 0.21) / 30.24}]
set tracks_per_um [expr {(1.0 + (1.0 - $strap_share)) / $track_pitch}]
set row_height 3.78
set halo 5.0
proc channel_height {nets} {
    expr {ceil($nets / (0.7 * $::tracks_per_um) / $::row_height) * $::row_height}
}

# Name the sample ports in their order along the edge
proc bits {bus width} {
    set names {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}
set in_pins [concat in_valid in_ready in_first [bits in_chan 3] [bits in_h_i 12] [bits in_h_q 12] [bits in_v_i 12] [bits in_v_q 12]]
set out_pins [concat out_valid out_ready out_first [bits out_chan 3] [bits out_h_i 12] [bits out_h_q 12] [bits out_v_i 12] [bits out_v_q 12]]

# Columns from north to south: pair name, upper macro, lower macro, ports at the channel's outer end
set west_pairs {
    {forward_a u_fwd_bank_0.u_sram u_fwd_bank_1.u_sram {}}
    {overlap u_ovl_0.u_sram u_ovl_1.u_sram in}
    {forward_b u_fwd_bank_2.u_sram u_fwd_bank_3.u_sram {}}
}
set east_pairs {
    {inverse_a u_inv_bank_0.u_sram u_inv_bank_1.u_sram {}}
    {weight_a u_wgt_bank_0.u_sram u_wgt_bank_1.u_sram {}}
    {weight_b u_wgt_bank_2.u_sram u_wgt_bank_3.u_sram {}}
    {inverse_b u_inv_bank_2.u_sram u_inv_bank_3.u_sram {}}
}
# Stand the pairs back to back, their halos apart. No net runs between them, and the spare height
# goes to the channels.
set pair_gap [expr {ceil(2 * $halo / $row_height) * $row_height}]

puts "Channel      nets  height  tracks  use"
foreach pair [concat $west_pairs $east_pairs] {
    lassign $pair name upper lower side
    set ports [expr {$side eq "in" ? $in_pins : {}}]
    set nets [channel_nets $upper $lower $ports]
    set height [channel_height $nets]
    set tracks [expr {int($height * $tracks_per_um)}]
    dict set channel $name $height
    puts [format "%-11s %5d %7.2f %7d %4.0f%%" $name $nets $height $tracks [expr {100.0 * $nets / $tracks}]]
}

# Size the pin corridor between the weight pairs from the output ports, with room for a pin on every
# other track between the halos, and no narrower than a pair gap
set corridor_nets [llength $out_pins]
set corridor [expr {max([channel_height $corridor_nets], 2 * $track_pitch * $corridor_nets + 2 * $halo, $pair_gap)}]
set corridor [expr {ceil($corridor / $row_height) * $row_height}]
set corridor_tracks [expr {int($corridor * $tracks_per_um)}]
puts [format "%-11s %5d %7.2f %7d %4.0f%%" corridor $corridor_nets $corridor $corridor_tracks [expr {100.0 * $corridor_nets / $corridor_tracks}]]

# Stack each column: pairs with their channels, pair gaps, and the corridor in the east
proc column_height {pairs corridor_after} {
    set height 0.0
    foreach pair $pairs {
        lassign $pair name upper lower
        set height [expr {$height + [microns [[[inst $upper] getMaster] getHeight]] + [dict get $::channel $name] \
            + [microns [[[inst $lower] getMaster] getHeight]]}]
        if {$name eq $corridor_after} {
            set height [expr {$height + $::corridor}]
        } elseif {$name ne [lindex $pairs end 0]} {
            set height [expr {$height + $::pair_gap}]
        }
    }
    return $height
}
set west_height [column_height $west_pairs {}]
set east_height [column_height $east_pairs weight_a]
proc column_width {pairs} {
    set width 0.0
    foreach pair $pairs {
        lassign $pair name upper lower
        set width [expr {max($width, [microns [[[inst $upper] getMaster] getWidth]])}]
    }
    return $width
}
set west_width [column_width $west_pairs]
set east_width [column_width $east_pairs]

# Take the core of release 1.0, whose die, rows and pins the chip's floorplan holds. Release 1.0 derived
# it from 54% utilization of the rows at 1.4:1, with the 19 rows under the power grid's bars left out
# and a growth of 16.65% from the scan netlist's cell area.
set site_width 0.48
set core_width 2441.76
set core_height 1750.14
require {abs($core_height / $row_height - round($core_height / $row_height)) < 1e-6} "the core height is not a whole number of rows"
require {abs($core_width / $site_width - round($core_width / $site_width)) < 1e-6} "the core width is not a whole number of sites"
set central_width [expr {$core_width - $west_width - $east_width}]
puts [format "Columns: west %.2f x %.2f um, east %.2f x %.2f um" $west_width $west_height $east_width $east_height]
puts [format "Core %.2f x %.2f um (%.2f:1), central region %.2f um wide" \
    $core_width $core_height [expr {$core_width / $core_height}] $central_width]

# Give each column's spare height to its channels, keeping a row above, between and below the pairs,
# and no channel more than half again its sized height. The sizing counts only the pairs' own nets at
# full track capacity, while the router keeps 30% of each layer in reserve and the logic beside the
# macros adds nets at the mouths.
foreach side {west east} {
    set pairs [set ${side}_pairs]
    set spare [expr {$core_height - [set ${side}_height] - ([llength $pairs] + 1) * $row_height}]
    set share [expr {floor($spare / [llength $pairs] / $row_height) * $row_height}]
    foreach pair $pairs {
        set name [lindex $pair 0]
        set height [dict get $channel $name]
        set grown [expr {min($height + $share, floor(1.5 * $height / $row_height) * $row_height)}]
        dict set channel $name $grown
        puts [format "%-11s grown from %.2f to %.2f um, %d tracks" $name $height $grown [expr {int($grown * $tracks_per_um)}]]
    }
}
set west_height [column_height $west_pairs {}]
set east_height [column_height $east_pairs weight_a]
puts [format "Columns after growth: west %.2f um, east %.2f um high" $west_height $east_height]

# Make the die with a margin of about 10 um for the pins, on the site and row grid
set margin_x [expr {ceil(10.0 / $site_width) * $site_width}]
set margin_y [expr {ceil(10.0 / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Die %.2f x %.2f um" $die_width $die_height]

# Make tracks on the cells' grid, 0.48 um across and 0.42 um up, and the top layers at the kit's pitch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place each column's pairs flush with its core edge, with the spare height shared out above, between
# and below them
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
proc snap_row {y} { expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height} }
proc place_column {pairs side height corridor_after} {
    set spare [expr {($::core_y1 - $::core_y0 - $height) / ([llength $pairs] + 1)}]
    set top [expr {$::core_y1 - $spare}]
    foreach pair $pairs {
        lassign $pair name upper lower
        set upper_height [microns [[[inst $upper] getMaster] getHeight]]
        set lower_height [microns [[[inst $lower] getMaster] getHeight]]
        set upper_y [snap_row [expr {$top - $upper_height}]]
        set lower_y [expr {$upper_y - [dict get $::channel $name] - $lower_height}]
        foreach {macro y orient} [list $upper $upper_y $::upper_orient $lower $lower_y $::lower_orient] {
            set width [microns [[[inst $macro] getMaster] getWidth]]
            set x [expr {$side eq "west" ? $::core_x0 : $::core_x1 - $width}]
            place_macro -macro_name $macro -location [list $x $y] -orientation $orient -exact
        }
        dict set ::channel_span $name [list [expr {$lower_y + $lower_height}] $upper_y]
        set top [expr {$top - $upper_height - [dict get $::channel $name] - $lower_height}]
        if {$name eq $corridor_after} {
            dict set ::channel_span corridor [list [expr {$lower_y - $::corridor}] $lower_y]
            set top [expr {$top - $::corridor}]
        } else {
            set top [expr {$top - $::pair_gap - $spare}]
        }
    }
}
place_column $west_pairs west $west_height {}
place_column $east_pairs east $east_height weight_a
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        $instance setPlacementStatus FIRM
    }
}

# Keep rows out of a 5 um halo around every macro
cut_rows -halo_width_x $halo -halo_width_y $halo

# Fence each channel for its own pair's wrappers, from the core edge to the mouth and between the
# macro halos. Without it the placer fills the channels with central logic, and the wrappers spill
# into their neighbours' channels, so that their nets must cross the macros, which block Metal1 to
# Metal4. Placement fills the fences once the scan swap has made the final flops.
foreach pair [concat $west_pairs $east_pairs] {
    lassign $pair name upper lower
    lassign [dict get $channel_span $name] bottom top
    set upper_box [[inst $upper] getBBox]
    if {[lsearch -index 0 $west_pairs $name] >= 0} {
        set x0 $core_x0
        set x1 [microns [$upper_box xMax]]
    } else {
        set x0 [microns [$upper_box xMin]]
        set x1 $core_x1
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round(($bottom + $halo) * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round(($top - $halo) * $dbu)}]
    puts [format "%-11s fence %.2f to %.2f um across, %.2f to %.2f um up" $name $x0 $x1 \
        [expr {$bottom + $halo}] [expr {$top - $halo}]]
}

# Block placement in the rest of each column: the gaps between pairs, the pin corridor, the ends of
# the column and the steps beside its narrower macros. The logic that the fences keep out would
# otherwise settle there, behind the macros, and its nets would cross the macros to reach the channels.
foreach side {west east} {
    set pairs [set ${side}_pairs]
    set width [column_width $pairs]
    set x0 [expr {$side eq "west" ? $core_x0 : $core_x1 - $width}]
    set x1 [expr {$side eq "west" ? $core_x0 + $width : $core_x1}]
    set open [lmap pair $pairs { dict get $channel_span [lindex $pair 0] }]
    set y $core_y0
    foreach span [lsort -real -index 0 $open] {
        lassign $span bottom top
        odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($bottom * $dbu)}]
        set y $top
    }
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
}

# Place the sample ports at the outer ends of the overlap channel and the corridor, north to south
proc place_edge_pins {pins x bottom top layer} {
    set step [expr {($top - $bottom) / ([llength $pins] + 1)}]
    set y [expr {$top - $step}]
    foreach pin $pins {
        set track_y [expr {round($y / $::track_pitch) * $::track_pitch}]
        place_pin -pin_name $pin -layer $layer -location [list $x $track_y] -force_to_die_boundary
        set y [expr {$y - $step}]
    }
}
lassign [dict get $channel_span overlap] bottom top
place_edge_pins $in_pins 0 [expr {$bottom + $halo}] [expr {$top - $halo}] Metal3
lassign [dict get $channel_span corridor] bottom top
place_edge_pins $out_pins $die_width [expr {$bottom + $halo}] [expr {$top - $halo}] Metal3
puts "West pins, north to south: [join $in_pins]"
puts "East pins, north to south: [join $out_pins]"

# Place the bus, TAP, scan, clock and reset ports on the south edge of the central region, west to east,
# with core_clk at its centre
set south_west [concat [bits ahb_hrdata 32] ahb_hresp ahb_hreadyout ahb_irq [bits ahb_hwdata 32] [bits ahb_haddr 16] \
    [bits ahb_htrans 2] [bits ahb_hsize 3] [bits ahb_hburst 3] [bits ahb_hprot 4] ahb_hwrite ahb_hsel ahb_hready \
    fabric_rst_n fabric_clk]
set south_east [list core_rst_n tap_tck tap_trst_n tap_tms tap_tdi tap_tdo scan_enable]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend south_east "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set centre [expr {round(($core_x0 + $west_width + $central_width / 2) / $site_width) * $site_width}]
set half_width [expr {$central_width / 2 - $halo}]
set south_pitch [expr {min(9, floor($half_width / ([llength $south_west] + 1) / $site_width)) * $site_width}]
place_pin -pin_name core_clk -layer Metal4 -location [list $centre 0] -force_to_die_boundary
set x [expr {$centre - $south_pitch * [llength $south_west]}]
foreach pin $south_west {
    place_pin -pin_name $pin -layer Metal4 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $south_pitch}]
}
set x $centre
foreach pin $south_east {
    set x [expr {$x + $south_pitch}]
    place_pin -pin_name $pin -layer Metal4 -location [list $x 0] -force_to_die_boundary
}
puts "South pins, west to east: [join $south_west] core_clk [join $south_east]"
puts [format "core_clk at x = %.2f um, the centre of the central region, pins %.2f um apart" $centre $south_pitch]

# Route signals on Metal2 to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

write_db build/floorplan/xpic.odb
