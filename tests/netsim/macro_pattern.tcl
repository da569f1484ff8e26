# Scan patterns through the macro pins

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh macro_pattern.tcl CHAIN_FLOPS OUTPUT_DIR SEED"
    exit 2
}
lassign $argv flops_file output_dir seed
expr {srand($seed)}

# Wrappers and the ports to try, in order
set wrappers {
    u_ovl_0 {{}} u_ovl_1 {{}}
    u_fwd_bank_0 {a_ b_} u_fwd_bank_1 {b_ a_} u_fwd_bank_2 {a_ b_} u_fwd_bank_3 {b_ a_}
    u_wgt_bank_0 {{}} u_wgt_bank_1 {{}} u_wgt_bank_2 {{}} u_wgt_bank_3 {{}}
    u_inv_bank_0 {b_ a_} u_inv_bank_1 {a_ b_} u_inv_bank_2 {b_ a_} u_inv_bank_3 {a_ b_}
}

# Read the flop positions
set chains 0
set handle [open $flops_file r]
while {[gets $handle line] >= 0} {
    lassign $line chain position edge instance
    set length($chain) $position
    set name($chain.$position) $instance
    set chains [expr {max($chains, $chain + 1)}]
    if {![regexp {^(u_\w+)\.([a-z_]+)(?:\[(\d+)\])?\$} $instance -> unit register bit]} continue
    if {$bit eq ""} {
        set bit 0
    }
    set place($unit.$register.$bit) [list $chain $position]
    if {![info exists width($unit.$register)] || $bit + 1 > $width($unit.$register)} {
        set width($unit.$register) [expr {$bit + 1}]
    }
}
close $handle
set shift_cycles 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set shift_cycles [expr {max($shift_cycles, $length($chain))}]
}

# Set a register's bits in a load
proc load {load_name unit register value} {
    upvar $load_name bits
    global place width
    if {![info exists width($unit.$register)]} {
        puts "macro_pattern: no scan flop of $unit.$register"
        exit 1
    }
    for {set bit 0} {$bit < $width($unit.$register)} {incr bit} {
        set bits([join $place($unit.$register.$bit) .]) [expr {($value >> $bit) & 1}]
    }
}

proc random_bits {count} {
    set value 0
    for {set bit 0} {$bit < $count} {incr bit} {
        set value [expr {$value | (int(rand() * 2) << $bit)}]
    }
    return $value
}

# Turn a load into shift cycles
# A flop at position p holds the bit shifted in at cycle N - p of an N-cycle load.
proc write_load {handle load_name} {
    upvar $load_name bits
    global chains length shift_cycles
    for {set cycle 0} {$cycle < $shift_cycles} {incr cycle} {
        set value 0
        for {set chain 0} {$chain < $chains} {incr chain} {
            set position [expr {$shift_cycles - $cycle}]
            if {$position <= $length($chain) && [info exists bits($chain.$position)] && $bits($chain.$position)} {
                set value [expr {$value | (1 << $chain)}]
            }
        }
        puts $handle [format %04x $value]
    }
}

file mkdir $output_dir
set write_file [open [file join $output_dir write.hex] w]
set read_file [open [file join $output_dir read.hex] w]
set names [open [file join $output_dir macros.txt] w]
set checks [open [file join $output_dir checks.txt] w]
set index 0
foreach {unit ports} $wrappers {

    # Take the first port. The BIST enable pin is held low in test mode, so the value that the last
    # shift leaves in the BIST enable's launch register reaches no macro.
    set port [lindex $ports 0]
    set bits $width($unit.${port}read_data)
    set address [expr {16 + int(rand() * 240)}]
    set word [random_bits $bits]

    # Write the word in one capture
    array unset write_bits
    load write_bits $unit ${port}men_launch 1
    load write_bits $unit ${port}wen_launch 1
    load write_bits $unit ${port}ren_launch 0
    load write_bits $unit ${port}address_launch $address
    load write_bits $unit ${port}data_launch $word
    if {[info exists width($unit.half_launch)]} {
        load write_bits $unit half_launch 3
    }

    # Read it back in a later one
    array unset read_bits
    load read_bits $unit ${port}men_launch 1
    load read_bits $unit ${port}wen_launch 0
    load read_bits $unit ${port}ren_launch 1
    load read_bits $unit ${port}address_launch $address
    if {[info exists width($unit.half_launch)]} {
        load read_bits $unit half_launch 3
    }
    write_load $write_file write_bits
    write_load $read_file read_bits

    # Expect the word in the read data register
    for {set bit 0} {$bit < $bits} {incr bit} {
        lassign $place($unit.${port}read_data.$bit) chain position
        puts $checks "$index [expr {$length($chain) - $position}] $chain [expr {($word >> $bit) & 1}]"
    }
    set port_name [expr {$port eq "b_" ? "B" : "A"}]
    puts $names "$unit"
    puts [format "macro_pattern: %-13s port %s address %3d word %0*x" $unit $port_name $address \
        [expr {($bits + 3) / 4}] $word]
    incr index
}
close $write_file
close $read_file
close $names
close $checks
puts "macro_pattern: $index macros, $shift_cycles shift cycles a load, written to $output_dir"
