# Layout picture from a DEF

source flow/design.tcl
read_abstracts
read_def $::env(DEF)

# Draw the die 640 pixels wide, with cells, macros, pins and signal wires but without the supply grid
set die [[ord::get_db_block] getDieArea]
set resolution [expr {double([$die dx]) / [[ord::get_db_tech] getDbUnitsPerMicron] / 640}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
