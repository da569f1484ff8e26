# Extraction of the final layout

# OpenROAD's extraction reads the final DEF with the kit's rules, as the sign-off does. The layout tool's
# own extraction gave 2.3% more capacitance on the median net of release 2.0 and up to 24% more on some
# long ones, which moved one of the 200 worst endpoints 0.07 ns from the sign-off's slack.
source flow/design.tcl
read_abstracts
read_def $::env(DEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules

# Write the nominal parasitics, and a copy for each corner with its capacitance unit scaled
set spef $::env(SPEF)
write_spef $spef
set channel [open $spef]
set text [read $channel]
close $channel
require {[string first "*C_UNIT 1 PF" $text] >= 0} "$spef has no capacitance unit of 1 PF"
foreach corner {slow fast} {
    set channel [open [file rootname $spef]_$corner.spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $capacitance_scale $corner] PF"]
    close $channel
}
puts "Extraction: [llength [[ord::get_db_block] getNets]] nets, written to $spef and its slow and fast copies"
