# Jalandhar-XPIC release 1.1 sign-off

# Release 1.1 is a metal-only ECO on the routed database of release 1.0, judged against the same locked
# limits, with the 1.0 final layout as the start that [frozen] compares with
include = "signoff/xpic.limits.toml"
design = "build/v1_1/design.json"
patience = 3

# The layout to judge: the ECO's final one, or release 1.0's, to show that the 1.1 bench fails there
[vars]
release = "v1_1"

[files]
synth = "build/$release/synth/xpic.v"
def = "build/$release/final/xpic.def"
gds = "build/$release/gds/xpic.gds"

# Everything but the metal and vias that the ECO needs stays as release 1.0 left it. The ECO routes the
# touched nets again on Metal2 and Metal3, with pins on Metal1, and the old wires of six of them take
# Metal4 segments and Via3 cuts along when they go.
[frozen]
start = "build/final/xpic.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.1 changes metal and vias alone, on the spare cells that release 1.0 placed"

# The ECO's own targets: no cell added, removed, moved or resized, and the nets that it routes again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# SRAMs of the kit, simulated by the testbench's own models, which can hold injected faults
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

# The chip's TopMetal2 feeds each rail at five taps on its TopMetal1 straps, three along the north edge
# and two along the south edge, as the power grid script reports them
[power]
mode = "func"
sources.VDD = [["TopMetal1", 498.43, 1749.48], ["TopMetal1", 1279.80, 1749.48], ["TopMetal1", 2085.58, 1749.48], ["TopMetal1", 795.08, 56.45], ["TopMetal1", 945.08, 56.45]]
sources.VSS = [["TopMetal1", 1207.58, 1718.09], ["TopMetal1", 1357.58, 1718.09], ["TopMetal1", 1532.58, 1718.09], ["TopMetal1", 864.70, 26.34], ["TopMetal1", 1768.15, 26.34]]

# Runs over 10,000 cells leave out the kit's extra rules, as a release does
[decks]
extra_rules = false

# Scan flops, chains and lockup latches are added in layout. The RTL already has the scan ports, with the
# outputs tied low, and the netlist is compared with scan_enable held low.
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are built in layout, after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches carry each scan chain across a change of clock domain"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the bus slave serves single transfers and needs no burst or protection attributes, and HTRANS[1] alone tells a transfer from IDLE and BUSY"

# Crossings between the three asynchronous clocks and from the reset ports
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bus_request", "u_regs.bus_acknowledge", "u_regs.irq_level", "u_tap.mbist_request", "u_mbist.busy", "u_mbist.done", "u_mbist.ignored", "u_mbist.waiting"]
reason = "the bus request and acknowledge, the interrupt, the MBIST start toggle and the run status flags each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bus_address", "u_ahb.bus_write", "u_ahb.bus_write_data"]
reason = "the bus slave holds the access stable from the request until the synchronized acknowledge returns, and the register file takes it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bus_read_data", "u_regs.bus_error"]
reason = "the register file holds the read data and error stable while the acknowledge is high, and the bus slave takes them only after the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_mbist.fail", "u_mbist.fail_address", "u_mbist.fail_port"]
to = ["u_tap.data_shift"]
reason = "the fail flags and first failing addresses change only during an MBIST run, and the TAP reads them through MBIST_STATUS after the synchronized done flag"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage", "u_ahb.u_core_reset_sync.first_stage", "u_ahb.u_core_reset_sync.second_stage"]
modes = ["func", "mbist"]
reason = "the core reset is released through a reset synchronizer in the core domain and another in the bus domain"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_regs.u_fabric_reset_sync.first_stage", "u_regs.u_fabric_reset_sync.second_stage"]
modes = ["func", "mbist"]
reason = "the bus reset reaches the core side of the handshake through a reset synchronizer of core_clk"

[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
modes = ["func", "mbist"]
reason = "HRESETn is released by the fabric synchronously to fabric_clk, as AHB requires, so the bus slave takes it without a synchronizer"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
modes = ["func", "mbist"]
reason = "TMS is held high while TRST rises, as IEEE 1149.1 recommends, so the TAP controller stays in Test-Logic-Reset whichever TCK edge sees the release; the integration notes make it a requirement on the chip"

# Hand-off set of release 1.1: the committed views equal the ones that the ECO's views have just built
[[rebuilt]]
committed = "handoff_1_1/*.lef"
built = "build/v1_1/handoff/*.lef"

[[rebuilt]]
committed = "handoff_1_1/*.lib"
built = "build/v1_1/handoff/*.lib"

[[rebuilt]]
committed = "handoff_1_1/*.sdc"
built = "build/v1_1/handoff/*.sdc"

[[rebuilt]]
committed = "handoff_1_1/*.txt"
built = "build/v1_1/handoff/*.txt"

[[rebuilt]]
committed = "handoff_1_1/checksums.sha256"
built = "build/v1_1/handoff/checksums.sha256"
