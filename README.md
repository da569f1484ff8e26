# Jalandhar-XPIC

Jalandhar-XPIC is the frequency-domain cross-polar interference canceller of
one dual-polarized beam pair in a transparent channelizing payload processor.
It takes 64-sample bursts of H and V samples for eight channels, forms
128-point overlap-save frames, transforms them, applies a 2x2 canceller per
bin whose cross weights adapt every block, transforms back and streams the
valid half of each frame to the routing switch. The block is flat, in the IHP
SG13G2 PDK at 136 MHz, and at 160 MHz in its speed grade, release 4.0, and
in its portrait part, release 5.0, with 14 SRAM macros, full scan, MBIST on
every macro and an IEEE 1149.1 TAP.

![Placed units of release 5.0](doc/xpic_units_5_0.png)

The picture shows the placed cells of release 5.0, the portrait part, by
unit, from the layout of sign-off run 27
([runs/floorplan_5_0.rst](runs/floorplan_5_0.rst)): the SRAM pairs turned
through 90 degrees in columns on the west and east edges, forward pairs and
weight pair A in the west, inverse pairs and weight pair B in the east, the
overlap pair hanging from the north edge, each pair's wrappers in the
channel between its two macros, and the logic in the central region.
[doc/xpic_layout_5_0.png](doc/xpic_layout_5_0.png) shows the routed layout.
[doc/xpic_layout_4_0.png](doc/xpic_layout_4_0.png) and
[doc/xpic_units_4_0.png](doc/xpic_units_4_0.png) show release 4.0's layout
of sign-off run 24, in the landscape outline of releases 1.0 to 4.0. The pictures of
release 3.0 (sign-off run 21) are [doc/xpic_layout_3_0.png](doc/xpic_layout_3_0.png)
and [doc/xpic_units_3_0.png](doc/xpic_units_3_0.png), those of release 2.0 (sign-off run 17) are [doc/xpic_layout_2_0.png](doc/xpic_layout_2_0.png)
and [doc/xpic_units_2_0.png](doc/xpic_units_2_0.png), and
[doc/xpic_layout.png](doc/xpic_layout.png) and
[doc/xpic_units.png](doc/xpic_units.png) show release 1.0's layout of
sign-off run 8, which release 1.1 keeps.

**Status: Release 5.0 and Release 4.0 are in the build and signed off again
with constraints that time the release of `fabric_rst_n` against
`fabric_clk` (sign-off runs 36 and 38, commit ad4a72b, on the layouts of commits
84b3208 and 25e4098, unchanged). Releases 3.0 (commit 26aeb5a), 2.0 (commit
91f87e9), 1.1 (commit 997b3c6) and 1.0 (commit debbc64) stay as released
and have left the build: they build and sign off at commit d2bd1c7, and
their hand-off constraints do not time the release of `fabric_rst_n`.**
Up to commit d2bd1c7 every release bounded `fabric_rst_n` as an
asynchronous reset, so no mode checked the recovery and removal of the 43
bus slave registers that it clears without a synchronizer. Its input delay
against `fabric_clk` now times them. Both layouts meet them with the
margins of [runs/reset_release.rst](runs/reset_release.rst) and needed no
ECO. A clean clone of commit ad4a72b rebuilt and signed off both releases
with `make signoff` (run 39), and the `--release` run on 5.0 passed there
(run 40). CI holds release 5.0's stitched layout to its floorplan and scan
targets and its constraints to every mode, and shows both checks failing on
broken inputs (run 43, a clean clone of commit dd4bdc3,
[runs/placed_checks_5_0.rst](runs/placed_checks_5_0.rst)).

Release 5.0 is the portrait part for the processor's row floorplan: release
4.0's function at 160 MHz, IDCODE `0x60001001`, in a core of 1,738.56 x
2,434.32 um (1.40:1) with `in_*` on the north edge, `out_*` on the south
edge and the other ports on the west edge, each group in release 1.0's
order. Its figures come from sign-off run 27 on the layout that the
scripts of commit 84b3208 build: SIGNOFF PASS, 31 checks passed, the frozen ports and the goals
on power (99.76 mW, at most 105.7) and cell area included. Setup is
+0.153 ns at slow and hold +0.083 ns at fast. The floorplan record
([runs/floorplan_5_0.rst](runs/floorplan_5_0.rst)) compares the macro
arrangements, and the release notes ([doc/release_5_0.rst](doc/release_5_0.rst))
give what changed, the slack, power and area against 4.0 and what stays
open. Sign-off run 36 on the same layout, with the constraints that time
the release of `fabric_rst_n`, gave the same figures.

Release 4.0 is the 160 MHz speed grade: release 3.0's function and clock
gates at 6.25 ns, IDCODE `0x50000001`, on a new layout on all layers in
release 1.0's outline, judged against the locked limits of the speed grade.
Its figures come from sign-off run 24 on the layout that the scripts of
commit 25e4098 build: SIGNOFF PASS, 31 checks passed, the frozen outline and
the goals on power (102.62 mW, at most 105.7) and cell area included. Setup
is +0.170 ns at slow, on an SRAM read, and hold +0.086 ns at fast. The only
class of path that failed at 6.25 ns on 3.0's layout and stayed failing
after synthesis and repair for 6.25 ns was the SRAM read, which the SRAM
clock taps of `flow/v4_0/cts.tcl` close; the RTL changes only in its
IDCODE. The release notes ([doc/release_4_0.rst](doc/release_4_0.rst)) give
the paths fixed by class, the slack and power against 3.0 and what stays
open, the run record [runs/timing_4_0.rst](runs/timing_4_0.rst) the
figures behind them, and [runs/release_4_0.rst](runs/release_4_0.rst) the
clean-clone rebuild of all five releases and the release run of 4.0.
Sign-off run 38 on the same layout, with the constraints that time the
release of `fabric_rst_n`, gave the same figures.

Releases 3.0, 2.0, 1.1 and 1.0 below are described as released. Their make
files (`flow/release_1_1.mk`, `flow/release_2_0.mk`,
`flow/release_3_0.mk`, and release 1.0's rules in the make file and
`flow/backend.mk` of that commit), the scripts that only they use, such as
release 1.1's metal ECO (`flow/eco_1_1.tcl` with `tools/eco.mk` and
`tools/eco_hook.tcl`), and every make target that their paragraphs and
tables name run at commit d2bd1c7.

Release 3.0 has release 2.0's function with clock gates in front of the
registers that idle through most of the workload, reads IDCODE
`0x40000001`, and is a new layout on all layers in the outline of 1.0 and
2.0. It draws 85.58 mW at the workload against 2.0's 104.17 mW, 17.9% less,
where the specification asks for at most 88.5 mW. Its figures come from
sign-off run 21 on the layout that the scripts of commit 5f6e14e build:
SIGNOFF PASS, 31 checks passed, the frozen outline and the goals on power
and cell area included. The later commits d9be06b and fa42892 add the
wrapper's unit test and change no input of the layout, and 26aeb5a records
the release runs. The release notes
([doc/release_3_0.rst](doc/release_3_0.rst)) give what changed, where the
power went and what stays open, and the run records
[runs/power.rst](runs/power.rst) and
[runs/power_recovery_3_0.rst](runs/power_recovery_3_0.rst) the figures
behind them. The clean-clone rebuild of all four releases and the release
run of 3.0 are in [runs/release_3_0.rst](runs/release_3_0.rst).

Release 2.0 has release 1.1's function, reads IDCODE `0x30000001`, and is a
new layout on all layers in release 1.0's outline, with the die, rows,
macros, pins and pin order of 1.0. It meets the specification's 54%
utilization, which 1.0 missed: its cells take 912,455 um2 against 963,889
um2, 53.61% of the rows. Its figures come from sign-off run 17 on the layout
that the scripts of commit d0f796b build: SIGNOFF PASS, 31 checks passed,
the frozen outline and the goal of at most 928,390 um2 of cells included.
A clean clone of 91f87e9 with an empty build folder rebuilt and signed off
all three releases with `make signoff` (sign-off run 18, SIGNOFF PASS for
each), and `signoff run signoff/xpic_2_0.toml --release` held every release
bar (sign-off run 19, SIGNOFF PASS), as
[runs/release_2_0.rst](runs/release_2_0.rst) records. The release notes
([doc/release_2_0.rst](doc/release_2_0.rst)) give what changed and where
the area came back, and the run records
[runs/area.rst](runs/area.rst) and
[runs/area_recovery.rst](runs/area_recovery.rst) the figures behind them.

Release 1.1 is a metal-only ECO on the routed database of release 1.0:
after a core reset every channel starts frozen (`CHAN_CFG.freeze = 1`), and
the IDCODE reads `0x20000001`. Its figures come from sign-off run 11 on the
layout that the scripts of commit 2377d7f build: SIGNOFF PASS, 31 checks
passed, the frozen check and the ECO's goals included (no cell added,
removed, moved or resized, 35 nets routed again). A clean clone of 997b3c6
with an empty build folder rebuilt and signed off both releases with `make
signoff` (sign-off run 13, SIGNOFF PASS for 1.0 and for 1.1, record checks
included), and `signoff run signoff/xpic_1_1.toml --release` held every
release bar (sign-off run 14, SIGNOFF PASS), as
[runs/release_1_1.rst](runs/release_1_1.rst) records. The release notes ([doc/release_1_1.rst](doc/release_1_1.rst)) and the run record
[runs/eco_1_1.rst](runs/eco_1_1.rst) give the masks that change, the spares
taken, the figures and what stays open.

Release 1.0's figures come from sign-off run 8 on the layout that the scripts
of commit 016f178 build, and a clean clone of debbc64 rebuilt them (sign-off
runs 9 and 10, [runs/release.rst](runs/release.rst)). Up to commit d2bd1c7
no commit changed an input of its build: `make` rebuilt the 1.0 database, the 1.1 ECO
is a script on it, whose layout tool's own layer rule now sits behind
`tools/eco_hook.tcl` and rebuilds the released 1.1 views byte for byte, the
RTL and bench changes of 1.1, 2.0 and 3.0 are patches in `eco/`, and the
layouts of 2.0 and 3.0 run in folders of their own. 2.0's spare script gained
a setting that 3.0 uses and 2.0 leaves at its released mix. Release 4.0's
constraints are files of their own in `constraints/v4_0`, and its stages run
in a folder of their own with 3.0's scripts; the netlist benches take its
period as a define and keep 7.353 ns for the earlier releases. The table
below gives release 1.0's figures; those of 1.1, 2.0, 3.0 and 4.0 follow it.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Throughput | 1,024 cycles per block at most | 906 | testbench `test=workload`, sign-off run 8 goals | closed |
| Latency, last input to first output | 4,096 cycles at most | 2,942 | testbench `test=workload`, sign-off run 8 goals | closed |
| Core clock, every mode at slow and fast | 136 MHz (7.353 ns), hold at fast too | setup +0.387 ns at slow in func, capture and mbist, +1.050 ns in shift; hold +0.078 ns at fast, +0.276 ns at slow | sign-off run 8 | closed |
| Cells | about 30,500 (corrected to 44,000) | 43,771 after synthesis, 58,148 placed, 732 of them spare | sign-off run 8 | corrected in the specification |
| Macros | 14, at least 1,284,000 um2 | 14, 1,284,555 um2 | sign-off run 8 | closed |
| Die | at most 4,410,000 um2 (locked goal) | 2461.92 x 1772.82 um, 4,364,541 um2 | sign-off run 8 | closed |
| Utilization | 54% at about 1.4:1 | 54.87% of the rows (963,889 um2), core 2441.76 x 1750.14 um (1.40:1) | sign-off run 8 | over by 0.87 points, stated below |
| Scan | 16 chains within 2%, lockups at domain changes | 446 to 447 flops, 3 lockups; shift through every chain of the final netlist, with and without delays | `make final-netsim`, `make sdf-sim` | closed |
| MBIST | under 40,000 cycles, per-macro pass and first fail | 5,126 cycles; all 14 macros pass on the final netlist, read through the TAP, with and without delays | testbench `test=mbist`, `make final-netsim`, `make sdf-sim` | closed |
| Static IR at workload power | 1.6% per rail (2% at 1.25 times) | 0.41% (4.90 mV) at 116.8 mW of the workload | sign-off run 8 | closed |
| Static IR during MBIST | 2% | 0.41% (4.87 mV) at 115.3 mW over the March run | `make signoff-mbist` on run 8's layout | closed |
| Clock insertion and skew | 3.0 ns and 0.6 ns | core_clk 1.909 ns and 0.306 ns, fabric_clk 0.468 ns and 0.017 ns, at slow from the routed database | `make check-clocks` on run 8's layout | closed |
| Hold buffers | 10% of cell area | 454 cells, 4,728 um2, 0.49% of 963,889 um2 | `make check-hold-buffers` on run 8's layout | closed |
| Spare cells | about 1% of the cells, every cell within about 150 um | 732 cells in 61 clusters, 1.3%; median 80 um, 99% within 154 um, farthest 182 um | detailed placement of run 8's layout | met for 99% of the cells; the farthest 1% stated below |
| Flow's extraction against the sign-off's | worst of the 200 worst endpoints within 0.05 ns | median +0.001 ns, worst +0.037 ns | `make correlate-extraction` on run 8's layout | closed |
| Hand-off views equal to a rebuild | every kept view | 11 of 11 | sign-off run 8, rebuilt | closed |
| Round trip at zero weights | near 1 LSB rms | 1.43 LSB rms, peak 6 | `python3 model/check_model.py` | stated in the specification |
| Coverage | 90% of lines and branches | 99.18% and 97.48% | sign-off run 8 | closed |
| Mutants | 26 of 30, and 14 of 20 in control | 30 of 30, 20 of 20 | sign-off run 8 | closed |

Release 1.1 against the same locked limits, where it differs from 1.0 or
has targets of its own:

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Metal-only change | no cell added, removed, moved or resized; base layers, Via4 and above unchanged | 0, 0, 0, 0; 35 nets routed again on Metal1 to Metal4 | sign-off run 11, frozen and goals | closed |
| Reset value and IDCODE | `freeze` 1 after a core reset, IDCODE `0x20000001` | both, on the RTL and the final netlist | 1.1 bench tests `freeze`, `regmap`, `tap_walk`, sign-off run 11 gatesim | closed |
| Core clock, every mode at slow and fast | 136 MHz, hold at fast too | setup +0.387 ns (shift +1.051 ns), hold +0.078 ns at fast, +0.275 ns at slow; changed pins at least +1.733 ns setup, +0.128 ns hold | sign-off run 11, ECO stage | closed |
| Equivalence of the final netlist | proved, no undecided point | equal to the patched RTL, 4,124 compare points | `make v1_1-equivalence`, sign-off run 11 equiv | closed |
| Netlist simulations | shift, reset, MBIST, scan write-then-read, with and without delays | all four pass on the 1.1 netlist without delays and with the delays of slow and fast | `make v1_1-netsim v1_1-sdf-sim` | closed |
| DRC with the kit's extra rules | no marker | 0 markers from 862 rules (590 of the release run and 272 extra), density not checked | sign-off DRC with its own configuration, run record Release 1.1 ECO | closed |
| Coverage | 90% of lines and branches | 99.32% and 98.92% | sign-off run 11 | closed |
| Mutants | 26 of 30, and 14 of 20 in control | 30 of 30, 20 of 20 | sign-off run 11 | closed |
| Hand-off views equal to a rebuild | every kept view | 11 of 11 in `handoff_1_1/` | sign-off run 11, rebuilt | closed |

Release 2.0 against the same locked limits and the targets of its own:

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Utilization | 54% of the rows at most: 928,390 um2 of cells | 912,455 um2, 53.61% of the rows (54,571 cells, spares included) | sign-off run 17, goal on cell area; `make v2_0-backend-checks` | closed |
| Outline and pins | die, rows, pins and pin order of 1.0 | 0 changes to ports, pins, pin order and outline; the abstract's 250 pins equal 1.0's | sign-off run 17, frozen | closed |
| Core clock, every mode at slow and fast | 136 MHz, hold at fast too | setup +0.641 ns at slow (shift +1.052 ns), hold +0.071 ns at fast, +0.252 ns at slow; 0.254 ns of setup gained and 7 ps of hold given up against 1.0 | sign-off run 17 | closed |
| Clock insertion and skew | 3.0 ns and 0.6 ns | core_clk 1.773 ns and 0.293 ns, fabric_clk 0.471 ns and 0.013 ns | `make v2_0-backend-checks` | closed |
| Hold buffers | 10% of cell area | 444 cells, 4,576 um2, 0.50% of the final database (376 cells and 4,003 um2 stood here before, from a check run whose database was not kept) | `make v2_0-backend-checks` and `flow/report_area.tcl` on the rebuilt final database | closed |
| Static IR, workload and MBIST | 1.6% at the workload, 2% during MBIST | 0.37% (4.46 mV) at 104.2 mW; 0.37% (4.45 mV) at 104.3 mW over the March run | sign-off run 17, `make v2_0-mbist` | closed |
| Spare cells | about 1% of the cells, every cell within about 150 um | 792 cells in 88 clusters, 1.45%; farthest cell 146.7 um from a cluster's centre | `make v2_0-backend-checks` | reach closed; count over 1%, stated below |
| Scan | 16 chains within 2%, placement-ordered, lockups at clock changes | 446 to 447 flops, 3 lockups; shift, reset, MBIST and scan write-then-read on the final netlist, with and without delays | `make v2_0-netsim v2_0-sdf-sim` | closed |
| Equivalence | full proof of the final netlist, fails on a bad input | 4,124 compare points proved, none undecided; fails against the 1.1 RTL at `u_tap.data_shift[28]`; sign-off equiv passes | `make v2_0-equivalence v2_0-equivalence-bad`, sign-off run 17 | closed |
| Flow's extraction against the sign-off's | worst of the 200 worst endpoints within 0.05 ns | median -0.007 ns, worst -0.070 ns (flow pessimistic, one endpoint) | `make v2_0-correlate-extraction` | missed by one endpoint, stated below |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | 99.32% and 98.92%; 30 of 30, 20 of 20 | sign-off run 17 | closed |
| Hand-off views equal to a rebuild | every kept view | 11 of 11 in `handoff_2_0/` | sign-off run 17, rebuilt | closed |
| DRC with the kit's extra rules | no marker | 0 markers from 862 rules, density not checked | sign-off DRC with its own configuration, run record Release 2.0 area recovery | closed |

Release 3.0 against the same locked limits and the targets of its own:

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Power at the workload | 88.5 mW at most, 15% below 2.0's 104.2 mW | 85.58 mW; registers 25.57 mW (2.0: 37.38), clock tree 11.18 (16.50), gates 0.25, logic 14.17 (14.89), macros 33.92 (34.90) | sign-off run 21, goal on power | closed |
| Utilization, outline and pins | 928,390 um2 of cells at most, 1.0's die, rows, pins and pin order | 888,461 um2, 53.03% of the rows; 0 changes to ports, pins, pin order and outline | sign-off run 21, goal and frozen | closed |
| Core clock, every mode at slow and fast, gating checks included | 136 MHz, hold at fast too | setup +0.788 ns at slow (shift +0.865 ns), hold +0.079 ns at fast, +0.230 ns at slow; against 2.0, 0.147 ns of setup gained in func and 0.187 ns given up in shift, 8 ps of hold gained | sign-off run 21 | closed |
| Clock insertion and skew at every register | 3.0 ns and 0.6 ns | core_clk 2.222 ns and 0.435 ns, fabric_clk 0.495 ns and 0.010 ns | `make v3_0-backend-checks`, sign-off run 21 clocks | closed |
| Hold buffers | 10% of cell area, one count in every record | 930 `hold*` cells, 9,849 um2, 1.11%, by the own check and the area record alike | `make v3_0-backend-checks`, `flow/report_area.tcl` | closed |
| Static IR | within its limits at 1.25 times the workload power and over MBIST | 0.31% (3.71 mV) at the workload; 0.31% (3.73 mV) at 83.9 mW over the March run | sign-off run 21, `make v3_0-mbist` | closed |
| Spare cells | about 1%, every cell within 150 um, a buffer in every cluster | 510 cells in 85 clusters, 0.99%, each with a buffer; farthest cell 147.9 um | `make v3_0-backend-checks` | closed |
| Scan and test | 16 chains within 2%, placement-ordered, lockups at clock changes; gates open in every shift | 446 to 447 flops, 3 lockups; shift, reset, MBIST and scan write-then-read on the final netlist, with and without delays | `make v3_0-netsim v3_0-sdf-sim` | closed |
| Equivalence | full proof, fails with one gate's enable tied on | 4,346 compare points proved, none undecided; fails with the register file's access gate tied open, and on the RTL with 2.0's IDCODE | `make v3_0-equivalence v3_0-equivalence-gate-bad v3_0-equivalence-bad`, sign-off run 21 equiv | closed |
| Flow's extraction against the sign-off's | 200 worst endpoints within 0.05 ns | median +0.000 ns, worst +0.000 ns: the flow extracts with OpenROAD from the final DEF | `make v3_0-correlate-extraction` | closed |
| DRC with the kit's extra rules | no marker, with its own `--out` | 0 markers, density not checked | sign-off DRC with its own configuration, runs/release_3_0.rst | closed |
| Coverage and mutants | 90%; 26 of 30 and 14 of 20 | 99.32% and 98.89%; 29 of 30, 19 of 20; the two survivors killed by the wrapper's unit test | sign-off run 21, `make v3_0-gating-test v3_0-gating-test-bad` | closed |
| Hand-off views equal to a rebuild | every kept view | 11 of 11 in `handoff_3_0/` | sign-off run 21, rebuilt | closed |

Release 4.0 against the locked limits of the 160 MHz speed grade and the
targets of its own:

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, every mode at slow and fast, gating checks included | 160 MHz (6.25 ns), 0.1875 ns of setup uncertainty, hold at fast too | setup +0.170 ns at slow in func, capture and mbist (SRAM read), +0.787 ns in shift; hold +0.086 ns at fast, +0.271 ns at slow; against 3.0 at 136 MHz, 0.618 ns of setup given up and 7 ps of hold gained | sign-off run 24, the same in run 38 | closed |
| Worst path by class | every class met, in the release notes | SRAM reads +0.168 ns, butterflies +0.569, weight unit +0.595, half cycle into launch words +0.597, gate enables +0.616, SRAM inputs +1.058, bus side +1.056, crossings +2.777, stream inputs +0.816, outputs +1.253 | `make v4_0-timing-record` on the final layout, at commit d2bd1c7, which also builds release 3.0's layout that it reads | closed |
| Power at the workload, at 160 MHz | 105.7 mW at most (3.0's energy a cycle plus 5%) | 102.62 mW; logic +2.34 mW and the rest -0.40 mW against 3.0 scaled to 100.68 mW | sign-off run 24, goal on power | closed |
| Utilization, outline and pins | 928,390 um2 of cells at most, 1.0's die, rows, pins and pin order | 917,390 um2, 53.73% of the rows; 0 changes to ports, pins, pin order and outline | sign-off run 24, goal and frozen | closed |
| Clock insertion and skew at every register and SRAM pin | 3.0 ns and 0.6 ns | core_clk 2.293 ns and 0.535 ns, fabric_clk 0.512 ns and 0.022 ns | `make v4_0-backend-checks`, sign-off run 24 clocks | closed |
| Hold buffers | 10% of cell area | 798 cells, 8,649 um2, 0.94% | `make v4_0-backend-checks` | closed |
| Static IR | within its limits at 1.25 times the workload power and over MBIST at 160 MHz | 0.366% (4.39 mV) at the workload; 0.359% (4.30 mV) at 98.89 mW over the March run | sign-off run 24, `make v4_0-mbist` | closed |
| Spare cells | about 1%, every cell within 150 um, a buffer in every cluster | 522 cells in 87 clusters, 0.96%; farthest cell 146.3 um | `make v4_0-backend-checks v4_0-spares-bad` | closed |
| Scan and test | 16 chains within 2%, placement-ordered, lockups at clock changes, gates open in shift; shift, reset, MBIST at 160 MHz and scan write-then-read on the final netlist with and without delays; MBIST under 40,000 cycles | 446 to 447 flops, 3 lockups; every run passes, MBIST at 6.25 ns with enables high for 5,123 cycles | `make v4_0-netsim v4_0-sdf-sim` | closed |
| Equivalence | full proof, fails on a bad input | 4,346 compare points proved; fails with the access gate tied open and on the RTL with 3.0's IDCODE | `make v4_0-equivalence v4_0-equivalence-gate-bad v4_0-equivalence-bad`, sign-off run 24 equiv | closed |
| Flow's extraction against the sign-off's | 200 worst endpoints within 0.05 ns | worst +0.000 ns | `make v4_0-correlate-extraction` | closed |
| DRC with the kit's extra rules | no marker, with its own `--out` | 0 markers from 862 rules, density not checked | sign-off DRC with its own configuration, runs/release_4_0.rst | closed |
| Coverage and mutants | 90%; 85% and 70% | 99.05% and 98.33%; 29 of 30, 19 of 20, the two survivors killed by the wrapper's unit test | sign-off run 24, `make v4_0-gating-test v4_0-gating-test-bad` | closed |
| Release of `fabric_rst_n` | timed against `fabric_clk` with the bus input budget: recovery and removal at every bus slave register that it clears, in func and mbist | 43 registers; worst recovery +7.359 ns at slow, worst removal +0.091 ns at fast; the own check fails with the constraints as built | sign-off runs 35 and 38, `make v4_0-reset-release v4_0-reset-release-bad` | closed |
| Hand-off views equal to a rebuild | every kept view, SDCs and Liberty at 6.25 ns | 11 of 11 in `handoff_4_0/`, the SDCs and Liberty views with the release of `fabric_rst_n` | sign-off run 38, rebuilt | closed |

Release 5.0 against the locked limits of the 160 MHz speed grade and the
targets of its own:

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, every mode at slow and fast, gating checks included | 160 MHz (6.25 ns), hold at fast too | setup +0.153 ns at slow, hold +0.083 ns at fast | sign-off run 27, the same in run 36 | closed |
| Release of `fabric_rst_n` | timed against `fabric_clk` with the bus input budget: recovery and removal at every bus slave register that it clears, in func and mbist | 43 registers; worst recovery +5.019 ns at slow, worst removal +0.244 ns at fast; the own check fails with the constraints as built | sign-off runs 34 and 36, `make v5_0-reset-release v5_0-reset-release-bad` | closed |
| Worst path by class | every class met, in the release notes | SRAM reads +0.150 ns, half cycle into launch words +0.624, gate enables +0.725, butterflies +0.544, weight unit +0.548, bus side +0.797, SRAM inputs +1.118, crossings +3.349, stream inputs +0.864, outputs +1.083 | timing record of the routed layout with the flow's extraction, runs/floorplan_5_0.rst | closed |
| Power at the workload, at 160 MHz | 105.7 mW at most | 99.76 mW (4.0: 102.62 mW) | sign-off run 27, goal on power | closed |
| Area, outline, pins | 928,390 um2 of cells at most; core 1.37 to 1.43:1, 53% to 54% of the rows, die at most 4,410,000 um2, pins on their edges in 1.0's order; 4.0's ports | 912,213 um2, 53.48% of the rows; core 1.400:1, die 4,321,175 um2, every pin on its edge in order; 0 changes to the ports | sign-off run 27 goal and frozen, `make v5_0-backend-checks v5_0-outline-bad` | closed |
| Clock insertion and skew at every register and SRAM pin | 3.0 ns and 0.6 ns | core_clk 1.889 ns and 0.406 ns (earliest an SRAM pin, 1.484 ns), fabric_clk 0.677 ns and 0.015 ns | `make v5_0-backend-checks`, sign-off run 27 clocks | closed |
| SRAM clock latency target | the registers' median less 0.25 ns | SRAM pins 1.605 to 1.708 ns against 1.642 ns at the tree stage | tree stage | closed |
| Hold buffers | 10% of cell area | 566 cells, 5,919 um2, 0.65% | `make v5_0-backend-checks` | closed |
| Static IR | within its limits at 1.25 times the workload power and over MBIST at 160 MHz, with the row floorplan's taps | 0.606% (7.28 mV) at the workload; 0.697% (8.37 mV) at 98.27 mW over the March run | sign-off run 27, `make v5_0-mbist` | closed |
| Placed layout in CI against the floorplan and scan targets | utilization, keep-outs, pin edges, macro orientation, chains (16 within 2%, lockups at clock changes), routing layers; no unconstrained endpoint, name that matches nothing, illegal macro or unconnected supply | stitched layout 52.79% (accepted 52.3% to 53.3%, the final band less 5.0's growth after stitching), 9 of 9 items, 16 chains of 446 to 447 flops with 7 lockups; constraints pass in all four modes, with 134 MBIST launch-word clock pins in func behind gates that func holds shut counted apart; each of the nine items fails on the broken placement, which also breaks the chains' order, lockups, balance and count, and both constraint items fail on broken constraints | run 43 (CI, commit dd4bdc3), `make v5_0-placed-checks v5_0-placed-checks-bad` | closed |
| Spare cells | about 1%, every cell within 150 um, a buffer in every cluster | 618 cells in 103 clusters, 1.14%; farthest cell 147.0 um | `make v5_0-backend-checks v5_0-spares-bad` | closed |
| Scan and test | 16 chains within 2%, ordered by the new placement, lockups, gates open in shift; shift, reset, MBIST at 160 MHz and scan write-then-read on the final netlist with and without delays; MBIST under 40,000 cycles | 446 to 447 flops, each chain on a stretch of the core; every run passes | `make v5_0-netsim v5_0-sdf-sim` | closed |
| Equivalence | full proof, fails on a bad netlist and on 4.0's IDCODE | 4,346 compare points proved; fails with the access gate tied open, and on the RTL with 4.0's IDCODE at `u_tap.data_shift[12]`, `[28]` and `[29]` | `make v5_0-equivalence v5_0-equivalence-gate-bad v5_0-equivalence-bad`, sign-off run 27 equiv | closed |
| Flow's extraction against the sign-off's | 200 worst endpoints within 0.05 ns | worst +0.000 ns | `make v5_0-correlate-extraction` | closed |
| DRC with the kit's extra rules | no marker, with its own `--out` | 0 markers from 862 rules on the GDS of run 27's layout, density not checked | `signoff run signoff/xpic_5_0_extra_rules.toml --only drc`, runs/release_5_0.rst | closed |
| Hand-off views equal to a rebuild | every kept view, the LEF with the portrait outline | 11 of 11 in `handoff_5_0/`, the SDCs and Liberty views with the release of `fabric_rst_n` | sign-off run 36, rebuilt | closed |
| Clean-clone `make signoff` of the releases in the build, `--release` on 5.0 | SIGNOFF PASS for each | SIGNOFF PASS for 4.0 and for 5.0 in one `make signoff` call in a clean clone of ad4a72b, 6,919 s, each rebuilt check 11 of 11 and record 19 of 19; `--release` on 5.0 SIGNOFF PASS, 32 checks, no pending row, in that clone | runs 39 and 40, runs/reset_release.rst | closed |

## Using the repository

You need the installed tools that the project runs: the sign-off command
`signoff`, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, KLayout, Python 3
with numpy, and the IHP SG13G2 PDK with `PDK_ROOT` and `FLOW_HOME` set.

The test command is `make ci`. It runs the reference model's checks, the
patches, register packages and benches of releases 4.0 and 5.0 at 6.25 ns
with the sign-off's lock, design and bench checks, coverage and mutants on
5.0, the clock gates' unit test and its failure on a broken wrapper, and
5.0's flow through global placement and scan stitching with the placed-design
checks of the stitched layout and their broken cases, the equivalence proof
of the stitched netlist and the early sign-off on its DEF. CI calls it from
`.ci/run`.

| Target | What it does |
|---|---|
| `make v5_0-views` | release 5.0, the portrait part: patched sources, their synthesis with the expected clock latency, every layout stage at 6.25 ns in `build/v5_0/` (turned macro pairs, SRAM clock latency target, repeaters of the MBIST enable), the final stage and the hand-off set; `V50_ARRANGEMENT=staggered` and `V50=build/...` rebuild the floorplan record's other arrangement in a folder of its own |
| `make v5_0-handoff` | copies a new 5.0 hand-off set into `handoff_5_0/` |
| `make v5_0-early v5_0-equivalence-stitched` | the stitched layout's DEF for the early sign-off, and the equivalence proof of the stitched netlist |
| `make v5_0-placed-checks v5_0-placed-checks-bad` | the stitched layout against 5.0's floorplan and scan targets (utilization, macro arrangement, orientation and legality, keep-outs, pin edges, routing layers, supplies, chains) and each mode's constraints against the netlist (no name that matches nothing, no unconstrained endpoint or unclocked register), then both checks on broken copies, where every item must fail |
| `make v5_0-probe v5_0-timing-record v5_0-ideal-record` | the floorplan record's global route, congestion and wire length, and the placement's timing by class with the expected latency and with ideal clocks |
| `make v5_0-expected-latency` | writes `constraints/v5_0/expected_latency.sdc` from 4.0's routed tree |
| `make v5_0-backend-checks v5_0-outline-bad v5_0-spares-bad` | clock insertion and skew, hold-buffer share, utilization, scan enable arrival, spare reach, and the outline and pin edges against 4.0's pins, with the outline check's failure on 4.0's layout and the spare check's on a broken one |
| `make v5_0-reset-release v5_0-reset-release-bad` | the release of `fabric_rst_n` timed against `fabric_clk` at every bus slave register, in func and mbist, and the check's failure with the constraints as the layout was built |
| `make v5_0-netsim v5_0-sdf-sim v5_0-mbist` | final-netlist simulations of scan shift, reset, MBIST through the TAP and scan write-then-read, without delays and with those of slow and fast, each also on a broken netlist or broken delays; power and IR over the MBIST run |
| `make v5_0-equivalence v5_0-equivalence-gate-bad v5_0-equivalence-bad` | the equivalence proof of the final netlist, and its failures with a gate tied open and on the RTL with 4.0's IDCODE |
| `make v5_0-gating-test v5_0-gating-test-bad` | the clock gates' unit test, and its failure on a broken wrapper |
| `make v5_0-correlate-extraction v5_0-power` | the flow's extraction against the sign-off's on the 200 worst endpoints, and the flow's own power at the workload |
| `make v5_0-signoff` | the views, own checks with their bad cases, reset-release check, netlist simulations, MBIST power, equivalence proofs and gating tests above, then the whole sign-off of 5.0 (`signoff/xpic_5_0.toml`) |
| `make v5_0-pictures` | the two pictures of the 5.0 layout |
| `make v4_0-views v4_0-handoff` and the same targets with `v4_0-` | release 4.0 at 6.25 ns in `build/v4_0/`, in 1.0's outline, with the SRAM clock taps in the tree stage; its bad equivalence case is the RTL with 3.0's IDCODE, and it has no outline case |
| `make v1_0-reference` | release 1.0's synthesis, floorplan and power grid, rebuilt with the constraints as 1.0 was built, whose DEF holds the outline, rows and pins that 4.0's frozen check compares with |
| `make v4_0-signoff` | the 4.0 targets as for 5.0 and `make v1_0-reference`, then the whole sign-off of 4.0 (`signoff/xpic_4_0.toml`) |
| `make power-workload power-workload-bad` | the flow's own power on any database (`POWER_DATABASE`, `POWER_SOURCES`, `POWER_DIR`), and its check's failure on a wrong scope and a cut trace |
| `make signoff` | `make v4_0-signoff`, then `make v5_0-signoff` |
| `make ci` | everything that CI runs |

A stage is redone only when the content of its inputs changes. Build
products go to `build/`, which is never committed. The runs repeat exactly
at the fixed eight threads. A full `make signoff` rebuilds
and signs off releases 4.0 and 5.0 and builds release 1.0's outline
reference for 4.0's frozen check. In a clean clone of commit ad4a72b with
an empty build folder (run 39, runs/reset_release.rst) it took 6,919 s at
eight threads: 3,321 s for 4.0 and 3,591 s for 5.0, each with its synthesis,
layout, views, own checks and whole sign-off (1,459 s and 1,686 s for the
two sign-offs alone in the working build, runs 38 and 36). The same work
took 5,557 s for 4.0 and 6,257 s for 5.0 on the machine of run 31.

## Hand-off set

`handoff_5_0/` holds release 5.0's views for the chip team, each generated
by `make v5_0-views` and headed so: the abstract (LEF), Liberty at slow,
typical and fast, one SDC per mode (func, shift, capture, mbist), the chain
description with the test set-up, and the spare cells with their locations.
`handoff_4_0/` holds release 4.0's in the same form, from `make v4_0-views`.
The register map is `doc/registers.toml`, from which the interface
specification's table and the bench's register package are checked (`make
ci` runs the check, and the bench's `regmap` test reads every register's
reset value and access over the bus against it). The GDS, the final netlist
and the SPEF of each corner are build products that the repository does not
keep, since they are large and any rebuild gives them again;
`checksums.sha256` in each folder holds their SHA-256. The sign-off's
rebuilt check holds every kept file, the checksums included, equal to the
rebuild (11 of 11 in sign-off runs 36 and 38). The SDCs time the release of
`fabric_rst_n` against `fabric_clk`, and the integration notes say which
constraint lines the chip team replaces and which checks it must keep.

`handoff/` (1.0), `handoff_1_1/`, `handoff_2_0/` and `handoff_3_0/` hold the
views of the earlier releases as released. They build at commit d2bd1c7, and
their SDCs bound `fabric_rst_n` as an asynchronous reset and do not time its
release. Release 1.1's spare list leaves out the five spares that its ECO
took, and its chain description states the inverted `chan_freeze` bits.

## Production test

The block delivers full scan and MBIST, and no pattern set. Release 1.1
keeps the chains of 1.0, but the chain bits of its eight `chan_freeze` flops
hold the complement of `freeze`, and releases 2.0 and 3.0 have chains of
their own, so each release needs a pattern set of its own, chosen by reading
the IDCODE through the TAP first (version field 1, 2, 3, 4 or 5). In 3.0 and
4.0 many flops sit behind clock gates, which are open in every shift and
follow their enables in capture, so their pattern generator must model them:

- 16 scan chains of 446 or 447 flops from `scan_in[15:0]` to
  `scan_out[15:0]`, with lockup latches at the three clock changes, entered
  through the TAP's `SCAN_MODE`. Every flop is on a chain but the TAP's
  state, instruction and `test_mode` registers. The shift and scan
  write-then-read simulations of the final netlist pass, also with the
  delays of both corners.
- Capture mode: `scan_enable` low, resets held, `core_clk` at up to
  136 MHz (160 MHz for release 4.0), the macros written and read through
  their functional ports.
  Every mode, capture included, closes at slow and fast in sign-off run 8.
- MBIST: March C- on all 14 macros with a fail flag and the first failing
  address and port of each, from the TAP or the bus; it passes on the final
  netlist with and without delays.
- No pattern set and no fault coverage figure were produced, because the
  machine has no pattern generator. The chain description in
  `handoff_5_0/xpic_chains.txt` (and its counterpart in each release's
  folder) is the pattern generator's input, with the TAP
  sequence, the states of `scan_enable`, the resets and the clocks in shift
  and capture, and the tester cycle. The spare cells lie on no chain and are
  not tested.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the arithmetic,
  schedule, clocks, modes, floorplan and the reference model's figures
- [doc/interface.rst](doc/interface.rst): ports, register map, TAP and the
  outcome wherever requests meet
- [doc/integration.rst](doc/integration.rst): outline, pin order, power,
  clocks, port budgets, test and the hand-off views for chip integration
- [doc/release.rst](doc/release.rst): release notes of Release 1.0
- [doc/release_1_1.rst](doc/release_1_1.rst): release notes of Release 1.1
- [doc/release_2_0.rst](doc/release_2_0.rst): release notes of Release 2.0
- [doc/release_3_0.rst](doc/release_3_0.rst): release notes of Release 3.0
- [doc/release_4_0.rst](doc/release_4_0.rst): release notes of Release 4.0
- [doc/release_5_0.rst](doc/release_5_0.rst): release notes of Release 5.0
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  the tests that cover them
- [runs/](runs/): the run table (runs/runs.rst) and a record of each run
  that decided something

## RTL freeze

The RTL is frozen at commit bf3f922, and the outline with it. From then on an
RTL change needs a reason from a report, a review or a failing test. The
passes through routing and sign-off called for no RTL change: their fixes
were in the layout scripts, the constraints, the testbench and the
specification. Release 1.1's two change requests change the RTL only through
`eco/rtl_1_1.patch`, release 2.0's IDCODE through `eco/rtl_2_0.patch`
after it, and release 3.0's clock gates, for the reasons of the power record,
through `eco/rtl_3_0.patch`, which make applies to a copy. Release 4.0's
timing record found no path whose fix needs the RTL, so `eco/rtl_4_0.patch`
changes only the IDCODE and the core period of the design description.

## Open items

Releases 4.0 and 5.0, the two in the build, have no open item against the
requirements or the locked limits, and no pending row. These items are open
or known and stay listed:

- tool: the sign-off's sdc check (signoff 1.6d) passes constraints that give
  a port named in the limits' port entries no input delay, so long as a
  max delay bounds the port: with the limits that name `fabric_rst_n`, it
  passed the constraints of d2bd1c7, which gave that port none, 40 of 40
  items (run 33), and only the constrained check's note named the port.
  Tried again with the same signoff 1.6d on 5.0's stitched DEF (run 42), it
  passed again. It cannot be the check that fails before the fix. `make v5_0-reset-release
  v5_0-reset-release-bad` (and the 4.0 pair) stand in for it: every bus
  slave register that `fabric_rst_n` clears must have a recovery and a
  removal check started by `fabric_clk`, and the check fails with the
  constraints as the layouts were built. No pending row is kept for it,
  since nothing fails under such a row.
- Releases 1.0, 1.1, 2.0 and 3.0 were not signed off again with the
  constraints that time the release of `fabric_rst_n`. They left the build
  and CI, build and sign off at commit d2bd1c7, and their hand-off
  constraints bound `fabric_rst_n` as an asynchronous reset, so their
  release is not timed at the bus slave's registers.
- The own checks' bad cases for the clock, hold-buffer, utilization and scan
  enable checks (`backend-bad-cases`) ran on release 1.0's layout and left
  the build with it. The checks themselves run on 4.0 and 5.0, whose make
  files show the spare, outline and reset-release checks failing on broken
  inputs.
- CI's placed-design check of 5.0 holds the stitched layout, not the final
  one. Its utilization band rests on the growth of one layout after
  stitching, and it measures neither the core's aspect ratio nor the die
  area, which the floorplan stage requires and the outline check of the
  final layout measures in `make signoff`. Its constraint check accepts an
  unclocked register behind a clock gate that the mode holds shut, which in
  func are the 134 MBIST launch words, timed in mbist
  ([runs/placed_checks_5_0.rst](runs/placed_checks_5_0.rst)).
- The Liberty views of 4.0 and 5.0 carry a hold arc of `fabric_rst_n`
  against `core_clk`, which the block's constraints do not check, since the
  release reaches the core domain through a reset synchronizer. The chip's
  timing must treat it as a crossing.
- The layout stages of 4.0 and 5.0 read the constraints as the layouts were
  built (`constraints/v4_0/as_built`), so that both layouts rebuild
  unchanged. A new layout should read the current constraints.

- Release 1.0 stays at 54.87% of the rows, as released, against the
  specification's 54%, and its farthest 1% of the placed cells lie 154 to
  182 um from a spare cluster. Release 2.0 closes both: 53.61%, and every
  cell within 146.7 um of a cluster's centre.
- Release 2.0's spares take 1.45% of the cells, over the specification's
  about 1%, so that every cell lies within 150 um of a cluster, and its
  clusters have no buffer: two inverters stand in for one. Release 3.0
  closes both: 510 cells, 0.99%, a buffer in every cluster.
- Release 2.0's own extraction misses the 0.05 ns aim against the
  sign-off's on one of the 200 worst endpoints (`u_wgt_bank_1.data_launch[58]`,
  -0.070 ns, the flow's figure the pessimistic one), on a 0.13 pF wire into
  the `weight_a` channel. The flow's extraction also missed the aim on an
  earlier 1.0 layout (worst -0.072 ns), so the ECO of every release times
  the round that finds timing met on the sign-off's extraction
  (runs/extraction.rst). The cause was the layout tool's own extraction,
  which gives 2.3% more capacitance on the median net than OpenROAD's with
  the same rules. Release 3.0 extracts its final layout with OpenROAD and
  matches the sign-off on every endpoint.
- Release 3.0's power comes from the sign-off's power check, which computes
  each macro's clock power from its enable, read and write pins' duties
  taken one by one. A netlist run of 2.0's workload that counted the macros'
  states together put their clock pins 6 mW higher, in both releases.
- The flow's own power analysis (`make v3_0-power`) reads 8 to 12 mW under
  the sign-off on the same layout (77.6 mW for 3.0, 92.2 mW for 2.0), because the layout tool weights the
  flops' clock-pin tables otherwise (tools/README.rst). It serves to compare
  layouts.
- Two mutants survive the locked bench on release 3.0, which sees neither
  power nor capture: a launch gate's test enable inverted and the BIST
  launch gate without `test_mode`. The bench is locked, so the wrapper's
  unit test (`make v3_0-gating-test`, in CI) kills them instead.
- Nothing proves release 3.0 equal to 2.0 at the ports, because its launch
  words and input-stage words differ in cycles in which nothing reads them.
  The 3.0 netlist is proved equal to the 3.0 RTL, which passes the locked
  bench. The enables of the weight unit's and the MBIST controller's gates
  are not observed in capture, and the spare flops stay on the free clock.
- Release 1.1 changes seven masks: Metal1, Via1, Metal2, Via2 and Metal3
  with its new wires, and Via3 and Metal4 by removals alone, because the
  old wires of six touched nets ran partly on Metal4. Holding Via3 and
  Metal4 would have taken leaving those old segments in place as floating
  metal or making the held nets special wires in a scratch session from
  the DEF and splicing the new routes in, and neither was done.
- No pattern set, fault coverage figure or test of the spare cells, as
  stated under Production test.
- The timed netlist simulations run at slow and fast only: shift, MBIST,
  reset and scan write-then-read, on every release's netlist. The top-level
  testbench runs on the netlists without delays only. The delays carry no
  on-chip variation or clock uncertainty, and in MBIST mode checks at the
  three flops behind lockup latches are excused (runs/timing-simulation.rst).
- The sign-off's power figure comes from a run without cell delays, so
  glitch power is left out, as its note says.
- The sign-off's DRC runs without the kit's extra rules, which it leaves out
  of a release of over 10,000 cells. They ran once on the 1.1 GDS, with no
  marker (runs/eco_1_1.rst), once on the 2.0 GDS, with no marker
  (runs/area_recovery.rst), and never on 1.0's. Density is not checked and the block has no metal
  fill; the SRAMs are black boxes in DRC and LVS. The chip's fill and full
  deck run are still to come.
- The equivalence tool proves the final netlists of every release equal to
  their RTL with no undecided point, but only with registers free (4,124
  outputs and macro pins); with registers paired it leaves 512 points
  undecided on 1.0. The sign-off's own RTL check still rests 479 of 25,583
  compare points on 20,000 random cycles. Every equivalence check holds
  `scan_enable` at 0 and leaves the scan outputs out.
- Release 1.1: channel 4's two spare inverters lie 149 and 164 um from the
  pins that they serve; an MBIST run leaves `freeze` as it is and clears the
  weights, so software freezes the channels first (integration notes, Warm
  restart); the MBIST power run was not repeated on 1.1, and it ran on 2.0,
  whose function is 1.1's.
- runs/release.rst lists the other notes of the release run: crossings
  listed with a reason and not verified, static IR with ideal supplies, and
  the router checker's skipped rules.
- Release 5.0's SRAM read paths rest on the SRAMs'
  0.25 ns lead, its tap delays in the tree script were measured on its own
  tree, and its flow-control and bus pins lie up to 1.9 mm from their
  registers at placement, within their budgets (doc/release_5_0.rst).
- Release 4.0's gate enables and butterflies close only after the tree
  stage's repair, since synthesis and placement time them with ideal
  clocks (release 5.0 gives them the expected latency); an SRAM is the earliest clock sink, with the skew at 0.535 ns of
  0.6 ns; the synchronizers' first stages have about 1.1 ns less to resolve
  in than at 136 MHz, and no MTBF figure is computed, since the kit gives
  no metastability data.
- The block is flat, so there is no hierarchy to time flat.
- After a scan shift the functional state is undefined until both resets,
  and the stream outputs can toggle during shift, as the interface
  specification states.
