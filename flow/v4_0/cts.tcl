# Clock tree, release 4.0: release 3.0's tree, then the SRAMs' clock pins taken off their branches' trees
# onto the trunk, so that each SRAM is clocked ahead of its read registers
#
# Release 3.0's script (flow/v3_0/cts.tcl) builds, repairs and writes the tree unchanged. At 6.25 ns its
# SRAMs were clocked about 0.29 ns after their read registers, and their read paths, which start with
# the kit's 5.6 ns from clock to DOUT at slow, missed by up to 0.18 ns (timing record of release 4.0).
# Here each SRAM's clock pins move from the leaves of its branch to a buffer of their own on the net that
# feeds the branch's head, which skips the head and the branch's two or three levels. The SRAM then
# switches about 0.3 ns earlier; the paths into it are half-cycle paths from its launch words with over
# 1.2 ns of slack. Repair of setup and hold follows, and the layout is written again.

source flow/v3_0/cts.tcl

set block [ord::get_db_block]
set known_cells [present_cells]

# The net that feeds the head of the branch that clocks a pin: walk up through the tree's buffers and
# inverters to an instance named clock_head_*, and take the net at its input. An SRAM behind a clock gate
# keeps its tree.
proc branch_feed {term} {
    set net [$term getNet]
    for {set level 0} {$level < 12} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set instance [$driver getInst]
        set master [[$instance getMaster] getName]
        if {[string match clock_head_* [$instance getName]]} {
            return [[$instance findITerm A] getNet]
        }
        if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            return ""
        }
        set net [[$instance findITerm A] getNet]
    }
    return ""
}

set taps 0
set kept {}
foreach instance [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$instance getMaster] isBlock]} continue
    set pins {}
    foreach term [$instance getITerms] {
        if {[string match *_CLK [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
            lappend pins $term
        }
    }
    set feed ""
    foreach term $pins {
        set this [branch_feed $term]
        if {$this eq "" || ($feed ne "" && $this ne $feed)} {
            set feed ""
            break
        }
        set feed $this
    }
    if {$feed eq ""} {
        lappend kept [$instance getName]
        continue
    }
    # The tap buffer sits beside the head that the feed net reaches, so that the trunk's wire stays as
    # built, and drives the SRAM's clock pins from there
    set head ""
    foreach load [$feed getITerms] {
        if {[string match clock_head_* [[$load getInst] getName]]} {
            set head [$load getInst]
        }
    }
    set name clock_sram_[incr taps]
    make_instance $name sg13g2_buf_8
    make_net ${name}_out
    connect_pin ${name}_out $name/X
    connect_pin [$feed getName] $name/A
    foreach term $pins {
        set pin "[$instance getName]/[[$term getMTerm] getName]"
        disconnect_pin [[$term getNet] getName] $pin
        connect_pin ${name}_out $pin
    }
    lassign [$head getLocation] x y
    place_inst -name $name -location [list [microns $x] [microns $y]]
    puts "SRAM [$instance getName]: [llength $pins] clock pins on $name, fed from [$feed getName] beside [$head getName]"
}
require {[llength $kept] == 0} "SRAMs left on their branches: $kept"

# Take out the tree's buffers and inverters that no longer drive anything, leaves first
set removed 0
set again 1
while {$again} {
    set again 0
    foreach instance [$block getInsts] {
        if {![regexp {^(clkbuf|clock_)} [$instance getName]]} continue
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$instance getMaster] getName]]} continue
        set output [$instance findITerm [expr {[$instance findITerm X] ne "NULL" ? "X" : "Y"}]]
        set net [$output getNet]
        if {$net ne "NULL" && [$net getITermCount] > 1} continue
        delete_instance [$instance getName]
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set again 1
    }
}
puts "SRAM taps: $taps; tree cells without loads removed: $removed"
adopt_cells $known_cells
detailed_placement

# Repair again with the SRAMs on their taps, and write the layout over release 3.0's tree
estimate_parasitics -placement
report_clock_latency -scenes func_slow
report_scenes "After the SRAM taps"
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
adopt_cells $known_cells
detailed_placement
estimate_parasitics -placement
report_scenes "After repair with the SRAM taps"

write_db $build/cts/xpic.odb
