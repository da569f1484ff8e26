# Jalandhar-XPIC release 5.0 power and IR during MBIST

include = "signoff/xpic_5_0.toml"

# The MBIST run of the testbench, over the March run alone, as the workload
[power]
workload = "test=mbist,seed=19"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
