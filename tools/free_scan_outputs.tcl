# Scan outputs freed for the equivalence netlist
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Clear dont_touch on the scan output nets. Detailed placement sets it on every port net, and it stops
# the scan outputs from being taken off.
set freed 0
foreach term [$block getBTerms] {
    if {[string match "scan_out*" [$term getName]]} {
        [$term getNet] setDoNotTouch 0
        incr freed
    }
}
puts "free_scan_outputs: dont_touch cleared on $freed scan output nets"

write_db $::env(FREED_DATABASE)
