# Release 5.0's stitched layout broken on purpose for its placed-design check, one fault for each item
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc broke {text} { puts "Broke: $text" }

# Utilization: remove the ten northmost rows, so that the same cells fill a shorter span of rows. The
# cells in those rows lose their rows too.
set top 0
foreach row [$block getRows] { set top [expr {max($top, [[$row getBBox] yMax])}] }
set cut [expr {$top - round(10 * 3.78 * $dbu)}]
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $cut} {
        odb::dbRow_destroy $row
        incr removed
    }
}
broke "removed $removed row segments above y = [expr {double($cut) / $dbu}] um"

# Macro arrangement: turn the right macro of inverse pair B, so that its pins face away from its channel
set macro [$block findInst u_inv_bank_3.u_sram]
set location [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setOrient [expr {[$macro getOrient] eq "R270" ? "R90" : "R270"}]
$macro setLocation {*}$location
$macro setPlacementStatus FIRM
broke "turned u_inv_bank_3.u_sram to [$macro getOrient]"

# Macro legality: leave the overlap pair's right macro unfixed
[$block findInst u_ovl_1.u_sram] setPlacementStatus PLACED
broke "left u_ovl_1.u_sram PLACED"

# Keep-outs: move a logic cell into the halo west of weight pair B's left macro
set keep [[$block findInst u_wgt_bank_2.u_sram] getBBox]
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq "sg13g2_nand2_1"} break
}
$instance setLocation [expr {[$keep xMin] - 3 * $dbu}] [expr {[$keep yMin] + 100 * $dbu}]
broke "moved [$instance getName] 3 um west of u_wgt_bank_2.u_sram"

# Pins: move out_valid from the south edge to the west edge
set pin [lindex [[$block findBTerm out_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 [expr {100 * $dbu}] $height [expr {100 * $dbu + $width}]
broke "moved out_valid to the west edge"

# Routing layers: let signals route on TopMetal1
$block setMaxRoutingLayer [[$tech findLayer TopMetal1] getRoutingLevel]
broke "set the top routing layer to TopMetal1"

# Supplies: cut a scan flop off VDD
foreach instance [$block getInsts] {
    if {[string match sg13g2_sdf* [[$instance getMaster] getName]]} {
        [$instance findITerm VDD] disconnect
        break
    }
}
broke "disconnected VDD of [$instance getName]"

# Scan chains: take the first lockup latch out of its chain, so that the chain changes clock without one
foreach latch [$block getInsts] {
    if {[[$latch getMaster] getName] eq "sg13g2_dllrq_1" && [string match scan_lockup_* [$latch getName]]} break
}
set data [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach term [$output getITerms] {
    if {[$term getInst] eq $latch} continue
    $term disconnect
    $term connect $data
}
[$latch findITerm D] disconnect
broke "took [$latch getName] out of its chain"

# Scan chains: the chain description as stitching wrote it, each chain's flops and lockups in order
set chains {}
set handle [open $::env(CHAINS)]
while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> current]} {
        dict set chains $current {}
    } elseif {[regexp {^\s+lockup } $line]} {
        dict lappend chains $current lockup
    } elseif {[regexp {^\s+\d+ (\S+) (\S+)$} $line -> name domain]} {
        dict lappend chains $current [list $name $domain]
    }
}
close $handle
proc flop {name} {
    set instance [$::block findInst $name]
    if {$instance eq "NULL"} { error "no flop $name" }
    return $instance
}
proc scan_net {instance} { [$instance findITerm SCD] getNet }
proc reconnect {instance net} {
    set term [$instance findITerm SCD]
    $term disconnect
    $term connect $net
}

# Scan chains: in chain 0, swap the last falling-edge flop with the rising-edge flop behind it, so that a
# rising-edge flop feeds a falling-edge one
set members [dict get $chains 0]
for {set index 0} {$index < [llength $members] - 2} {incr index} {
    lassign [lrange $members $index [expr {$index + 2}]] first second third
    if {"lockup" in [list $first $second $third]} continue
    if {[lindex $first 1] eq "core_clk/fall" && [lindex $second 1] eq "core_clk/rise"} break
}
set falling [flop [lindex $first 0]]
set rising [flop [lindex $second 0]]
set next [flop [lindex $third 0]]
lassign [list [scan_net $falling] [scan_net $rising] [scan_net $next]] into_falling into_rising into_next
reconnect $rising $into_falling
reconnect $falling $into_next
reconnect $next $into_rising
broke "swapped [$falling getName] and [$rising getName] in chain 0"

# Scan chains: let chain 1 skip ten flops, which leaves it 2.2% shorter than the longest and the ten flops
# on no chain
set members [lsearch -all -inline -not -exact [dict get $chains 1] lockup]
set start [flop [lindex [lindex $members 100] 0]]
set resume [flop [lindex [lindex $members 110] 0]]
set into_start [scan_net $start]
[$start findITerm SCD] disconnect
reconnect $resume $into_start
broke "chain 1 skips [$start getName] and the nine flops behind it"

# Scan chains: cut scan_in[15] off its chain
[$block findBTerm "scan_in\[15\]"] disconnect
broke "disconnected scan_in\[15\]"

write_db $::env(OUTPUT)
