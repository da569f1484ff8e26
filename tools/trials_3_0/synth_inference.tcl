# Synthesis trial of release 3.0: clock gates inferred from the load enables

# Run as tools/synth.tcl is run, on release 2.0's RTL:
#     gatesyn tools/trials_3_0/synth_inference.tcl OUT flat build/v2_0/src/rtl/*.sv
# and look for SEQ-011 in the log. It turned 234 bits into gates, and 2,296 on a copy whose reset
# synchronizer had the scan bypass taken out (rst_n_out = second_stage).
rename synthesize synthesize_ungated
proc synthesize {args} {
    unset_dont_use sg13g2_slgcp_1
    set_clock_gating -cells sg13g2_slgcp_1
    synthesize_ungated {*}$args
}
source tools/synth.tcl
