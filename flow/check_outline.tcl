# Portrait outline and pin edge check

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/v5_0/final/xpic.odb"}]
set reference [expr {[info exists ::env(REFERENCE)] ? $::env(REFERENCE) : "build/v4_0/final/xpic.def"}]
set lowest_ratio 1.37
set highest_ratio 1.43
set largest_die 4410000
puts "CHECK core $lowest_ratio to $highest_ratio times as tall as wide, die at most $largest_die um2,\
    in_* north, out_* south, others west in the order of $reference, $database"

# Read the layout
if {[catch {read_db $database} message]} {
    puts "FAIL cannot read $database: $message"
    exit 1
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

# Measure core and die
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set ratio [expr {$core_width > 0 ? $core_height / $core_width : 0.0}]
puts [format "Core: width %.2f um, height %.2f um, height to width %.3f" $core_width $core_height $ratio]
if {$ratio < $lowest_ratio || $ratio > $highest_ratio} {
    lappend failures [format "core height to width %.3f lies outside %.2f to %.2f" $ratio $lowest_ratio $highest_ratio]
}
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
puts [format "Die: width %.2f um, height %.2f um, area %.0f um2" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $die_area]
if {$die_area > $largest_die} {
    lappend failures [format "die area %.0f um2 exceeds %.0f um2" $die_area $largest_die]
}

# Collect the layout's pin boxes
set layout_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set layout_boxes {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        lappend failures "port [$bterm getName] has no pin in the layout"
        continue
    }
    set box [$bterm getBBox]
    dict set layout_boxes [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Read the reference's die and PINS section
if {[catch {open $reference} channel]} {
    puts "FAIL cannot open $reference: $channel"
    exit 1
}
set reference_die {}
set declared -1
set text ""
while {[gets $channel line] >= 0} {
    if {$declared < 0} {
        if {[regexp {^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> \
            left bottom right top]} {
            set reference_die [list $left $bottom $right $top]
        }
        regexp {^\s*PINS\s+(\d+)\s*;} $line -> declared
    } elseif {[regexp {^\s*END\s+PINS} $line]} {
        break
    } else {
        append text $line " "
    }
}
close $channel
if {![llength $reference_die] || $declared < 0} {
    puts "FAIL no rectangular DIEAREA or no PINS section in $reference"
    exit 1
}

# Place each reference pin's shape at its location and orientation
set transforms {N {1 0 0 1} S {-1 0 0 -1} W {0 -1 1 0} E {0 1 -1 0} FN {-1 0 0 1} FS {1 0 0 -1} FW {0 1 1 0} FE {0 -1 -1 0}}
set point {\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)}
set reference_boxes {}
foreach statement [lrange [split $text ";"] 0 end-1] {
    set shapes [regexp -all -inline "\\+\\s*LAYER\\s+\\S+$point$point" $statement]
    set places [regexp -all -inline "\\+\\s*(?:PLACED|FIXED|COVER)$point\\s*(N|S|E|W|FN|FS|FE|FW)\\s*\$" $statement]
    if {![regexp {^\s*-\s+(\S+)} $statement -> name] || [llength $shapes] != 5 || [llength $places] != 4} {
        lappend failures "cannot parse the reference pin \"[string range [string trim $statement] 0 60]\""
        continue
    }
    lassign $shapes -> x0 y0 x1 y1
    lassign $places -> x y orientation
    lassign [dict get $transforms $orientation] a b c d
    set first_x [expr {$a * $x0 + $b * $y0}]
    set second_x [expr {$a * $x1 + $b * $y1}]
    set first_y [expr {$c * $x0 + $d * $y0}]
    set second_y [expr {$c * $x1 + $d * $y1}]
    dict set reference_boxes $name [list [expr {$x + min($first_x, $second_x)}] [expr {$y + min($first_y, $second_y)}] \
        [expr {$x + max($first_x, $second_x)}] [expr {$y + max($first_y, $second_y)}]]
}
puts "Reference: [dict size $reference_boxes] of $declared pins read"
if {[dict size $reference_boxes] != $declared || !$declared} {
    lappend failures "$reference declares $declared pins, [dict size $reference_boxes] were read"
}

# Compare the port names
set missing {}
foreach name [dict keys $reference_boxes] {
    if {![dict exists $layout_boxes $name]} {
        lappend missing $name
    }
}
set extra {}
foreach name [dict keys $layout_boxes] {
    if {![dict exists $reference_boxes $name]} {
        lappend extra $name
    }
}
if {[llength $missing]} {
    lappend failures "[llength $missing] reference ports missing in the layout: [lrange $missing 0 9]"
}
if {[llength $extra]} {
    lappend failures "[llength $extra] layout ports not in the reference: [lrange $extra 0 9]"
}

# A group's pins that touch an edge, read west to east along north and south, north to south along west
# and east
proc edge_pins {boxes die edge group} {
    lassign $die left bottom right top
    set found {}
    dict for {name box} $boxes {
        if {![regexp {^(in|out)_} $name -> prefix]} {
            set prefix others
        }
        if {$group ne $prefix} continue
        lassign $box x0 y0 x1 y1
        switch $edge {
            all {lappend found [list $name 0]}
            north {if {$y1 >= $top} {lappend found [list $name [expr {$x0 + $x1}]]}}
            south {if {$y0 <= $bottom} {lappend found [list $name [expr {$x0 + $x1}]]}}
            west {if {$x0 <= $left} {lappend found [list $name [expr {-$y0 - $y1}]]}}
            east {if {$x1 >= $right} {lappend found [list $name [expr {-$y0 - $y1}]]}}
        }
    }
    return [lmap pair [lsort -integer -index 1 $found] {lindex $pair 0}]
}

# Check each group's edge and order
foreach {group edge reference_edge} {in north west out south east others west south} {
    set label [expr {$group eq "others" ? "other" : "${group}_*"}]
    set members [llength [edge_pins $layout_boxes $layout_die all $group]]
    set placed [edge_pins $layout_boxes $layout_die $edge $group]
    set expected [edge_pins $reference_boxes $reference_die $reference_edge $group]
    set order matches
    if {$placed ne $expected} {
        set position 0
        while {[lindex $placed $position] eq [lindex $expected $position]} {
            incr position
        }
        set found [lindex $placed $position]
        set wanted [lindex $expected $position]
        set order "differs at position [expr {$position + 1}] ([expr {$found eq "" ? "no pin" : $found}] where\
            [expr {$wanted eq "" ? "no pin" : $wanted}] is expected)"
        lappend failures "$label pin order on the $edge edge $order"
    }
    puts "Pins $label: $members ports, [llength $placed] on the $edge edge, order against the reference's\
        $reference_edge edge ([llength $expected] pins) $order"
    if {[llength $placed] != $members} {
        lappend failures "[expr {$members - [llength $placed]}] of $members $label pins off the $edge edge"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "PASS outline and pins"
