# Layout picture from a DEF

source flow/design.tcl
read_abstracts
read_def $::env(DEF)

# Show cells, macros and pins, without the supply grid
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
