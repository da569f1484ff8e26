# Placed DEF for the early sign-off run, or of another database

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/stitch/xpic.odb"}]
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/early/xpic.def"}]
read_db $database
write_def $def
