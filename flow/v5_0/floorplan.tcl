# Floorplan, release 5.0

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
proc dbu {value} { expr {round($value * $::dbu)} }
proc inst {name} {
    set found [$::block findInst $name]
    require {$found ne "NULL"} "no instance $name"
    return $found
}
proc master_size {name} {
    set master [[inst $name] getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Choose the macro arrangement: staggered columns of face-to-face pairs, or pairs turned through 90
# degrees in full-height columns on both edges
set arrangement [expr {[info exists ::env(ARRANGEMENT)] ? $::env(ARRANGEMENT) : "staggered"}]
require {$arrangement in {staggered turned}} "unknown arrangement $arrangement"
puts "Arrangement: $arrangement"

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

# Take the portrait core of the specification's Release 5.0 section: 3,622 sites by 644 rows, 1.40:1,
# whose rows' span without the 19 rows under the grid's bars holds 53.6% at release 4.0's routed cell area
set site_width 0.48
set row_height 3.78
set core_width [expr {3622 * $site_width}]
set core_height [expr {644 * $row_height}]
set ratio [expr {$core_height / $core_width}]
require {$ratio >= 1.37 && $ratio <= 1.43} "the core is [format %.3f $ratio] times as tall as it is wide"
set margin_x [expr {ceil(10.0 / $site_width) * $site_width}]
set margin_y [expr {ceil(10.0 / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
require {$die_width * $die_height <= 4410000.0} "the die has [format %.0f [expr {$die_width * $die_height}]] um2"
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Core %.2f x %.2f um (%.3f:1), die %.2f x %.2f um, %.0f um2" $core_width $core_height $ratio \
    $die_width $die_height [expr {$die_width * $die_height}]]

# Make tracks on the cells' grid, 0.48 um across and 0.42 um up, and the top layers at the kit's pitch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# Keep the macros off the rows that the grid's bars take: 24 um and two rows at the north edge, 30 um
# and two rows at the south edge
set halo 5.0
set north_clear [expr {24.0 + 2 * $row_height}]
set south_clear [expr {30.0 + 2 * $row_height}]
set top_limit [expr {$core_y1 - $north_clear}]
set bottom_limit [expr {$core_y0 + $south_clear}]

# Find the macros' pin edge. All signal pins lie along one long edge on Metal2.
set sram [[inst u_fwd_bank_0.u_sram] getMaster]
set pin_y 0.0
set pin_count 0
foreach term [$sram getMTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    set pin_y [expr {$pin_y + [microns [[$term getBBox] yMin]]}]
    incr pin_count
}
set pins_down_in_r0 [expr {$pin_y / $pin_count < [microns [$sram getHeight]] / 2}]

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

# Size a channel at 70% of the Metal3 and Metal5 tracks across its mouth. Metal5 loses the tracks under
# two 1.6 um straps in every 30.24 um.
set strap_share [expr {2 * (1.6 + 2 * 0.21) / 30.24}]
set horizontal_tracks_per_um [expr {(1.0 + (1.0 - $strap_share)) / 0.42}]
set vertical_tracks_per_um [expr {2.0 / 0.48}]
proc channel_size {nets} {
    expr {ceil($nets / (0.7 * $::horizontal_tracks_per_um) / $::row_height) * $::row_height}
}

# Name the ports of each edge in release 1.0's order
proc bits {bus width} {
    set names {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}
set in_pins [concat in_valid in_ready in_first [bits in_chan 3] [bits in_h_i 12] [bits in_h_q 12] [bits in_v_i 12] [bits in_v_q 12]]
set out_pins [concat out_valid out_ready out_first [bits out_chan 3] [bits out_h_i 12] [bits out_h_q 12] [bits out_v_i 12] [bits out_v_q 12]]
set west_first [concat [bits ahb_hrdata 32] ahb_hresp ahb_hreadyout ahb_irq [bits ahb_hwdata 32] [bits ahb_haddr 16] \
    [bits ahb_htrans 2] [bits ahb_hsize 3] [bits ahb_hburst 3] [bits ahb_hprot 4] ahb_hwrite ahb_hsel ahb_hready \
    fabric_rst_n fabric_clk]
set west_last [list core_rst_n tap_tck tap_trst_n tap_tms tap_tdi tap_tdo scan_enable]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend west_last "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Place a macro and note its box
proc put_macro {name x y orient} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set box [[inst $name] getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
proc snap_row {y} { expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height} }
proc snap_site {x} { expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width} }
set upper_orient [expr {$pins_down_in_r0 ? "R0" : "MX"}]
set lower_orient [expr {$pins_down_in_r0 ? "MX" : "R0"}]

# Each pair's channel: name, fence box or empty, macros
set channels {}
set column_boxes {}

if {$arrangement eq "staggered"} {
    # Stack face-to-face pairs as release 4.0 does, the overlap buffer and forward banks in the north-west
    # and the inverse and weight banks in the south-east, so that the columns lie beside each other only
    # where their heights overlap.
    # The upper macro of a pair faces its pins down and the lower one up, and each channel opens onto
    # the logic at its full width.
    set columns {
        west {
            {overlap u_ovl_0.u_sram u_ovl_1.u_sram}
            {forward_a u_fwd_bank_0.u_sram u_fwd_bank_1.u_sram}
            {forward_b u_fwd_bank_2.u_sram u_fwd_bank_3.u_sram}
        }
        east {
            {inverse_a u_inv_bank_0.u_sram u_inv_bank_1.u_sram}
            {weight_a u_wgt_bank_0.u_sram u_wgt_bank_1.u_sram}
            {weight_b u_wgt_bank_2.u_sram u_wgt_bank_3.u_sram}
            {inverse_b u_inv_bank_2.u_sram u_inv_bank_3.u_sram}
        }
    }
    set pair_gap [expr {ceil(2 * $halo / $row_height) * $row_height}]
    puts "Channel      nets  height  tracks  use"
    dict for {side pairs} $columns {
        set width 0.0
        set height 0.0
        foreach pair $pairs {
            lassign $pair name upper lower
            set nets [channel_nets $upper $lower {}]
            set sized [channel_size $nets]
            # Give each channel half again its sized height, for the router's reserve and the logic
            # that meets the channel at its mouth
            set grown [expr {floor(1.5 * $sized / $row_height) * $row_height}]
            set tracks [expr {int($grown * $horizontal_tracks_per_um)}]
            puts [format "%-11s %5d %7.2f %7d %4.0f%%" $name $nets $grown $tracks [expr {100.0 * $nets / $tracks}]]
            dict set channel_height $name $grown
            set width [expr {max($width, [lindex [master_size $upper] 0], [lindex [master_size $lower] 0])}]
            set height [expr {$height + [lindex [master_size $upper] 1] + $grown + [lindex [master_size $lower] 1]}]
        }
        set height [expr {$height + ([llength $pairs] - 1) * $pair_gap}]
        dict set column_width $side $width
        dict set column_height $side $height
        puts [format "Column %s: %.2f x %.2f um" $side $width $height]
    }
    set neck [expr {$core_x1 - $core_x0 - [dict get $column_width west] - [dict get $column_width east] - 2 * $halo}]
    set overlap_height [expr {[dict get $column_height west] + [dict get $column_height east] - ($top_limit - $bottom_limit)}]
    puts [format "The columns stand side by side over %.2f um of height, with %.2f um of rows between them" \
        [expr {max(0.0, $overlap_height)}] $neck]

    # Hang the west column from the north bar and stand the east column on the south bar
    foreach side {west east} {
        set pairs [dict get $columns $side]
        set top [expr {$side eq "west" ? $top_limit : $bottom_limit + [dict get $column_height east]}]
        set rows [expr {($top - $core_y0) / $row_height}]
        set top [expr {$core_y0 + ($side eq "west" ? floor($rows) : ceil($rows)) * $row_height}]
        foreach pair $pairs {
            lassign $pair name upper lower
            lassign [master_size $upper] upper_width upper_height
            lassign [master_size $lower] lower_width lower_height
            set upper_y [expr {$top - $upper_height}]
            set lower_y [expr {$upper_y - [dict get $channel_height $name] - $lower_height}]
            set upper_x [expr {$side eq "west" ? $core_x0 : $core_x1 - $upper_width}]
            set lower_x [expr {$side eq "west" ? $core_x0 : $core_x1 - $lower_width}]
            set upper_box [put_macro $upper $upper_x $upper_y $upper_orient]
            set lower_box [put_macro $lower $lower_x $lower_y $lower_orient]
            # The fence runs from the core edge to the narrower macro's end, between the halos
            if {$side eq "west"} {
                set box [list $core_x0 [expr {[lindex $lower_box 3] + $halo}] \
                    [expr {min([lindex $upper_box 2], [lindex $lower_box 2])}] [expr {[lindex $upper_box 1] - $halo}]]
            } else {
                set box [list [expr {max([lindex $upper_box 0], [lindex $lower_box 0])}] [expr {[lindex $lower_box 3] + $halo}] \
                    $core_x1 [expr {[lindex $upper_box 1] - $halo}]]
            }
            lappend channels [list $name $box $upper $lower]
            set top [expr {$lower_y - $pair_gap}]
        }
        set column_x0 [expr {$side eq "west" ? $core_x0 : $core_x1 - [dict get $column_width $side]}]
        set column_x1 [expr {$side eq "west" ? $core_x0 + [dict get $column_width $side] : $core_x1}]
        lappend column_boxes [list $side $column_x0 [expr {$top + $pair_gap}] $column_x1 \
            [expr {$side eq "west" ? $top_limit : $bottom_limit + [dict get $column_height east]}]]
    }
} else {
    # Turn each pair through 90 degrees: the two macros stand side by side with their pin edges facing
    # across a vertical channel, the left one R90 and the right one R270. Their Metal2 pins then leave
    # across a vertical edge, against Metal2's direction, and their Metal4 supply pins lie horizontal.
    # Each edge column holds three pairs: the forward pairs above the weight pair A in the west, the
    # inverse pairs above the weight pair B in the east, so that each engine's two pairs stand together
    # and the weight pairs face each other across the south of the core. The overlap pair hangs from the
    # north edge in the middle with the in_* pins at the north end of its channel.
    set columns {
        west {
            {forward_a u_fwd_bank_0.u_sram u_fwd_bank_1.u_sram}
            {forward_b u_fwd_bank_2.u_sram u_fwd_bank_3.u_sram}
            {weight_a u_wgt_bank_0.u_sram u_wgt_bank_1.u_sram}
        }
        east {
            {inverse_a u_inv_bank_0.u_sram u_inv_bank_1.u_sram}
            {inverse_b u_inv_bank_2.u_sram u_inv_bank_3.u_sram}
            {weight_b u_wgt_bank_2.u_sram u_wgt_bank_3.u_sram}
        }
        north {
            {overlap u_ovl_0.u_sram u_ovl_1.u_sram}
        }
    }
    puts "Channel      nets   width  tracks  use"
    dict for {side pairs} $columns {
        set depth 0.0
        set height 0.0
        foreach pair $pairs {
            lassign $pair name left right
            set nets [channel_nets $left $right {}]
            # The nets leave over the inner macro on Metal5 along its whole length, so the channel only has
            # to hold the wrappers: it takes the height that the pair's channel has when staggered
            set sized [channel_size $nets]
            set grown [expr {floor(1.5 * $sized / $site_width) * $site_width}]
            set tracks [expr {int($grown * $vertical_tracks_per_um)}]
            puts [format "%-11s %5d %7.2f %7d %4.0f%%" $name $nets $grown $tracks [expr {100.0 * $nets / $tracks}]]
            dict set channel_width $name $grown
            set depth [expr {max($depth, [lindex [master_size $left] 1] + $grown + [lindex [master_size $right] 1])}]
            set height [expr {$height + max([lindex [master_size $left] 0], [lindex [master_size $right] 0])}]
        }
        dict set column_depth $side $depth
        dict set column_height $side $height
    }
    # Stand the columns a halo in from the core's edges, so that every halo lies inside the core
    set inset [expr {ceil($halo / $site_width) * $site_width}]
    foreach side {west east north} {
        set pairs [dict get $columns $side]
        set spare [expr {$top_limit - $bottom_limit - [dict get $column_height $side]}]
        set gap [expr {$side eq "north" ? 0.0 : floor($spare / ([llength $pairs] + 1) / $row_height) * $row_height}]
        set top [expr {$side eq "north" ? $top_limit : $top_limit - $gap}]
        foreach pair $pairs {
            lassign $pair name left right
            lassign [master_size $left] left_length left_depth
            lassign [master_size $right] right_length right_depth
            set length [expr {max($left_length, $right_length)}]
            set width [expr {$left_depth + [dict get $channel_width $name] + $right_depth}]
            set x0 [expr {$side eq "west" ? $core_x0 + $inset : ($side eq "east" ? $core_x1 - $inset - $width : \
                [snap_site [expr {($core_x0 + $core_x1 - $width) / 2}]])}]
            set y [expr {$core_y0 + floor(($top - $length - $core_y0) / $row_height) * $row_height}]
            set left_box [put_macro $left $x0 $y R90]
            set right_box [put_macro $right [expr {$x0 + $width - $right_depth}] $y R270]
            # Turn the pair over if its pins face out of the channel
            set pin [lindex [[inst $left] getITerms] 0]
            foreach term [[inst $left] getITerms] {
                if {[$term getSigType] eq "SIGNAL"} {
                    set pin $term
                    break
                }
            }
            lassign [$pin getAvgXY] found pin_x
            if {[microns $pin_x] < ([lindex $left_box 0] + [lindex $left_box 2]) / 2} {
                set left_box [put_macro $left $x0 $y R270]
                set right_box [put_macro $right [expr {$x0 + $width - $right_depth}] $y R90]
            }
            set box [list [expr {[lindex $left_box 2] + $halo}] $y [expr {[lindex $right_box 0] - $halo}] \
                [expr {$y + $length}]]
            lappend channels [list $name $box $left $right]
            lappend column_boxes [list $side $x0 $y [expr {$x0 + $width}] [expr {$y + $length}]]
            puts [format "%-11s pair at x %.2f to %.2f, y %.2f to %.2f" $name $x0 [expr {$x0 + $width}] $y [expr {$y + $length}]]
            set top [expr {$y - $gap}]
        }
    }
}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        $instance setPlacementStatus FIRM
    }
}

# Keep rows out of a 5 um halo around every macro
cut_rows -halo_width_x $halo -halo_width_y $halo

# Fence each channel for its own pair's wrappers. A staggered channel keeps out the other logic too,
# which would fill it from its mouth. A turned channel, closed by its macros on both sides, lets in the
# buffers that repair adds on its pair's nets, which no fence group takes in.
foreach channel $channels {
    lassign $channel name box
    set region [odb::dbRegion_create $block $name]
    $region setRegionType [expr {$arrangement eq "staggered" ? "EXCLUSIVE" : "INCLUSIVE"}]
    odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
    puts [format "%-11s fence %.2f to %.2f um across, %.2f to %.2f um up" $name {*}[lmap index {0 2 1 3} { lindex $box $index }]]
}
if {$arrangement eq "staggered"} {

    # Block placement in the rest of each column, so that logic does not settle behind the macros
    foreach column $column_boxes {
        lassign $column side x0 y0 x1 y1
        set open [lsort -real -index 0 [lmap channel $channels {
            lassign [lindex $channel 1] bx0 by0 bx1 by1
            if {$bx0 >= $x1 || $bx1 <= $x0} continue
            list [expr {$by0 - $halo}] [expr {$by1 + $halo}]
        }]]
        set y [expr {$side eq "west" ? $y0 : $core_y0}]
        set end [expr {$side eq "west" ? $core_y1 : $y1}]
        foreach span $open {
            lassign $span bottom top
            if {$bottom > $y} {
                odb::dbBlockage_create $block [dbu $x0] [dbu $y] [dbu $x1] [dbu $bottom]
            }
            set y $top
        }
        if {$end > $y} {
            odb::dbBlockage_create $block [dbu $x0] [dbu $y] [dbu $x1] [dbu $end]
        }
    }
}

# Place a list of pins along an edge, first to last, evenly over a span
proc place_span {pins edge first last layer} {
    set count [llength $pins]
    set step [expr {($last - $first) / max(1, $count - 1)}]
    set position $first
    foreach pin $pins {
        if {$edge in {north south}} {
            set x [snap_site $position]
            set location [list $x [expr {$edge eq "north" ? $::die_height : 0}]]
        } else {
            set y [expr {round($position / 0.42) * 0.42}]
            set location [list 0 $y]
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Place the sample ports on the north and south edges, west to east in release 1.0's order, two sites
# apart at least, next to the pair that serves them
set pin_step [expr {4 * $site_width}]
set in_span [expr {$pin_step * ([llength $in_pins] - 1)}]
set out_span [expr {$pin_step * ([llength $out_pins] - 1)}]
set overlap [lsearch -inline -index 0 $channels overlap]
if {$arrangement eq "staggered"} {
    # in_* just east of the north-west column, out_* just west of the south-east column
    set in_first [expr {[lindex [lsearch -inline -index 0 $column_boxes west] 3] + 20.0}]
    set out_last [expr {[lindex [lsearch -inline -index 0 $column_boxes east] 1] - 20.0}]
    set out_first [expr {$out_last - $out_span}]
} else {
    # in_* at the north end of the overlap channel, out_* on the south edge just west of the east column
    lassign [lindex $overlap 1] x0 y0 x1 y1
    set in_first [expr {($x0 + $x1 - $in_span) / 2}]
    set east_x0 [tcl::mathfunc::min {*}[lmap column $column_boxes { if {[lindex $column 0] eq "east"} { lindex $column 1 } else continue }]]
    set out_first [expr {$east_x0 - 20.0 - $out_span}]
}
place_span $in_pins north $in_first [expr {$in_first + $in_span}] Metal4
place_span $out_pins south $out_first [expr {$out_first + $out_span}] Metal4
puts [format "North pins, west to east from x = %.2f um: [join $in_pins]" $in_first]
puts [format "South pins, west to east from x = %.2f um: [join $out_pins]" $out_first]

# Place the bus, TAP, scan, clock and reset ports on the west edge, north to south in release 1.0's
# west-to-east order, with core_clk in the middle. With the staggered arrangement they stand nine sites
# apart on the open stretch of the edge below the north-west column. Turned, they spread over the edge
# as far as core_clk in the middle allows, so that their nets cross the west column's macros on Metal5
# at many rows.
set west_pins [concat $west_first core_clk $west_last]
if {$arrangement eq "staggered"} {
    set open_top [expr {[lindex [lsearch -inline -index 0 $column_boxes west] 2] - 20.0}]
    set open_bottom [expr {$core_y0 + $south_clear}]
    set west_step [expr {9 * $site_width}]
} else {
    set open_top $top_limit
    set open_bottom $bottom_limit
    set half [expr {max([llength $west_first], [llength $west_last])}]
    set west_step [expr {floor(($open_top - $open_bottom) / (2 * $half + 1) / 0.42) * 0.42}]
}
set clock_y [expr {($open_top + $open_bottom) / 2}]
set first [expr {$clock_y + $west_step * [llength $west_first]}]
set last [expr {$clock_y - $west_step * [llength $west_last]}]
require {$first <= $open_top && $last >= $open_bottom} "the west pins need more than the open edge"
place_span $west_pins west $first $last Metal3
puts [format "West pins, north to south from y = %.2f to %.2f um, core_clk at y = %.2f um" $first $last $clock_y]

# Route signals on Metal2 to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

write_db build/floorplan/xpic.odb
