# Global placement

source flow/design.tcl
open_stage scan

# Spread the cells for timing, with the functional constraints and ideal clocks. A target density of 0.45
# halved the global router's overflow at the east channel mouths, against 0.6.
global_placement -timing_driven -density 0.45 -random_seed 1

# Report the placed timing
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db build/place/xpic.odb
