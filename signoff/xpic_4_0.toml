# Jalandhar-XPIC release 4.0 sign-off

# Release 4.0 has release 3.0's function at 160 MHz, on a layout of its own in release 1.0's outline, judged
# against the locked limits of the 160 MHz speed grade, with release 1.0's power grid stage, after which no
# stage of 1.0 changes the outline, rows or pins, as the start that [frozen] compares with
include = "signoff/xpic_4_0.limits.toml"
design = "$release/design.json"
patience = 3

# The layout to judge: the final one, or the routed one before the ECO, whose extraction the ECO reads.
# The release's build folder is release 4.0's; the timing record gives release 3.0's to time its layout
# against these limits.
[vars]
layout = "final"
release = "build/v4_0"

[files]
synth = "$release/synth/xpic.v"
def = "$release/$layout/xpic.def"
gds = "$release/gds/xpic.gds"

# The chip's floorplan and its routing to the block stay as they are for release 1.0
[frozen]
start = "build/v1_0_reference/pdn/xpic.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 4.0 is a drop-in replacement for the block in the chip, with release 1.0's outline, pins and pin order"

# Utilization at most the specification's 54% of the rows: 1,284,555 um2 of macros and at most
# 928,390 um2 of cells over the rows' span of 4,098,055 um2
[[goal]]
figure = "cell_area_um2"
max = 928390

# Workload power at 160 MHz at most release 3.0's energy a cycle plus 5%: 85.58 mW times 160/136 times 1.05
[[goal]]
figure = "power_mw"
max = 105.7

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/v4_0/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/v4_0/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/v4_0/mbist.sdc"]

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
reason = "HRESETn, which the fabric releases on fabric_clk as AHB requires: the bus slave takes it without a synchronizer, and its input delay against fabric_clk times the release, recovery and removal, at every bus slave register that it clears"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
modes = ["func", "mbist"]
reason = "TMS is held high while TRST rises, as IEEE 1149.1 recommends, so the TAP controller stays in Test-Logic-Reset whichever TCK edge sees the release; the integration notes make it a requirement on the chip"

# Hand-off set of release 4.0: the committed views equal the ones just built
[[rebuilt]]
committed = "handoff_4_0/*.lef"
built = "$release/handoff/*.lef"

[[rebuilt]]
committed = "handoff_4_0/*.lib"
built = "$release/handoff/*.lib"

[[rebuilt]]
committed = "handoff_4_0/*.sdc"
built = "$release/handoff/*.sdc"

[[rebuilt]]
committed = "handoff_4_0/*.txt"
built = "$release/handoff/*.txt"

[[rebuilt]]
committed = "handoff_4_0/checksums.sha256"
built = "$release/handoff/checksums.sha256"
