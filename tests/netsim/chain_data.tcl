# Scan chain data for the netlist benches

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh chain_data.tcl CHAINS OUTPUT_DIR"
    exit 2
}
lassign $argv chains_file output_dir

# Read the chain description
set chain -1
set errors 0
set lengths {}
set flops {}
set handle [open $chains_file r]
while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+)} $line -> chain input output stated]} {
        if {$chain != [llength $lengths] || $input != $chain || $output != $chain} {
            puts "chain_data: chain $chain out of order or on ports $input and $output"
            incr errors
        }
        lappend lengths 0
        set stated_length($chain) $stated
        set lockups($chain) 0
        set domains($chain) {}
    } elseif {[regexp {^\s+(\d+) (\S+) (\S+)} $line -> position instance edge]} {
        set count [expr {[lindex $lengths $chain] + 1}]
        if {$position != $count} {
            puts "chain_data: chain $chain lists position $position where $count was due"
            incr errors
        }
        lset lengths $chain $count
        if {[lindex $domains($chain) end] ne $edge} {
            lappend domains($chain) $edge
        }
        lappend flops [list $chain $position $edge [string map {\\ {}} $instance]]
    } elseif {[regexp {^\s+lockup (\S+)} $line -> latch]} {
        incr lockups($chain)
    }
}
close $handle

# Check the counts against the headers
if {[llength $lengths] == 0} {
    puts "chain_data: no chain in $chains_file"
    exit 1
}
for {set index 0} {$index < [llength $lengths]} {incr index} {
    set length [lindex $lengths $index]
    if {$length != $stated_length($index)} {
        puts "chain_data: chain $index lists $length flops against a stated length of $stated_length($index)"
        incr errors
    }
    puts [format "chain %2d  %4d flops  %d lockup latches  %s" $index $length $lockups($index) [join $domains($index) " > "]]
}
if {$errors > 0} {
    puts "chain_data: $errors errors in $chains_file"
    exit 1
}

# Write the lengths and the flop list
file mkdir $output_dir
set handle [open [file join $output_dir chain_lengths.hex] w]
foreach length $lengths {
    puts $handle [format %04x $length]
}
close $handle
set handle [open [file join $output_dir chain_flops.txt] w]
foreach flop $flops {
    puts $handle [join $flop " "]
}
close $handle
puts "chain_data: [llength $lengths] chains, [llength $flops] flops, written to $output_dir"
