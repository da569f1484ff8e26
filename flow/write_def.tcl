# Placed DEF for the early sign-off run
read_db build/stitch/xpic.odb
write_def build/early/xpic.def
