# Jalandhar-XPIC

Jalandhar-XPIC is the frequency-domain cross-polar interference canceller of
one dual-polarized beam pair in a transparent channelizing payload processor.
It takes 64-sample bursts of H and V samples for eight channels, forms
128-point overlap-save frames, transforms them, applies a 2x2 canceller per
bin whose cross weights adapt every block, transforms back and streams the
valid half of each frame to the routing switch. The block is flat, in the IHP
SG13G2 PDK at 136 MHz, with 14 SRAM macros, full scan, MBIST on every macro
and an IEEE 1149.1 TAP.

![Routed layout](doc/xpic_layout.png)

The picture shows the routed layout of sign-off run 6 in
[runs/first-signoff.rst](runs/first-signoff.rst) (commit 246ca47):
the forward banks and the overlap buffer in the west column, the inverse and
weight banks in the east column, each pair's wrappers in the channel between
its two macros, and the logic in the central region.

**Status: signed off.** Sign-off run 6 of the routed layout gave SIGNOFF PASS,
with 29 checks passed and frozen, rebuilt, levels, faults and record not
applicable. The table gives each target with its measured figure and
the run that made it. Figures come from commit 246ca47, whose scripts
built the layout of sign-off run 6.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Throughput | 1,024 cycles per block at most | 906 | testbench `test=workload` | closed |
| Latency, last input to first output | 4,096 cycles at most | 2,942 | testbench `test=workload` | closed |
| Core clock, every mode at slow and fast | 136 MHz (7.353 ns), hold at fast too | setup +0.244 ns at slow in func, capture and mbist, +1.014 ns in shift; hold +0.078 ns at fast, +0.270 ns at slow | sign-off run 6 | closed |
| Cells | about 30,500 (corrected to 44,000) | 43,771 after synthesis, 55,844 placed | sign-off run 6 | corrected in the specification |
| Macros | 14, at least 1,284,000 um2 | 14, 1,284,555 um2 | sign-off run 6 | closed |
| Utilization | 54% at about 1.4:1 | 54.56% of the rows, core 2441.76 x 1750.14 um (1.40:1), die 2461.92 x 1772.82 um | sign-off run 6 | closed |
| Scan | 16 chains within 2%, lockups at domain changes | 446 to 447 flops, 3 lockups; shift through every chain of the final netlist | `make final-netsim` | closed |
| MBIST | under 40,000 cycles, per-macro pass and first fail | 5,126 cycles; all 14 macros pass on the final netlist, read through the TAP | testbench `test=mbist`, `make final-netsim` | closed |
| Static IR at workload power | 1.6% per rail (2% at 1.25 times) | 0.43% (5.1 mV) at 117.8 mW of the workload | sign-off run 6 | closed |
| Static IR during MBIST | 2% | 0.42% (5.1 mV) at 115.8 mW over the March run | `make signoff-mbist` | closed |
| Clock insertion and skew | 3.0 ns and 0.6 ns | core_clk 1.790 ns and 0.184 ns, fabric_clk 0.462 ns and 0.016 ns, at slow from the routed database | `make check-clocks` | closed |
| Hold buffers | 10% of cell area | 393 cells, 4,218 um2, 0.44% of 951,506 um2 | `make check-hold-buffers` | closed |
| Round trip at zero weights | near 1 LSB rms | 1.43 LSB rms, peak 6 | `python3 model/check_model.py` | stated in the specification |
| Coverage | 90% of lines and branches | 99.2% and 97.3% | sign-off run 6 | closed |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | sign-off run 6 | closed |

## Using the repository

You need the installed tools that the project runs: the sign-off command
`signoff`, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, KLayout, Python 3
with numpy, and the IHP SG13G2 PDK with `PDK_ROOT` and `FLOW_HOME` set.

The test command is `make ci`. It runs the sign-off's lock, design, bench,
coverage and mutation checks, the reference model's checks, the flow through
global placement and scan stitching with the placed-design checks, the
equivalence check of the stitched netlist with the RTL, and the early sign-off
on the placed DEF. CI calls it from `.ci/run`.

| Target | What it does |
|---|---|
| `make synth` | synthesis, with cells counted by unit |
| `make dplace` | floorplan, power grid, scan swap, global placement, scan stitching, detailed placement |
| `make cts route eco final gds` | clock tree, routing, ECO rounds on the sign-off's extraction, final layout, GDS |
| `make views` | hand-off views: GDS, LEF, Liberty of each corner, netlist, SPEF, one SDC per mode, chain description |
| `make backend-checks backend-bad-cases` | clock insertion and skew, hold-buffer share and utilization, and their failure on broken layouts |
| `make final-netsim` | final-netlist simulations: scan shift, reset, MBIST through the TAP, scan write-then-read through the macro pins, and each on a broken netlist |
| `make signoff-mbist` | power and IR drop over the MBIST run |
| `make signoff` | everything above from a clean checkout, then the whole sign-off |
| `make ci` | everything that CI runs |

A stage is redone only when the content of its inputs changes. Build
products go to `build/`, which is never committed. From an empty build
folder, `make signoff` took 32 minutes at eight threads and ended with
SIGNOFF PASS (runs/first-signoff.rst). `make picture` redraws the
layout picture from the final DEF.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the arithmetic,
  schedule, clocks, modes, floorplan and the reference model's figures
- [doc/interface.rst](doc/interface.rst): ports, register map, TAP and the
  outcome wherever requests meet
- [doc/integration.rst](doc/integration.rst): outline, pin order, power and
  clock notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the review findings and
  the tests that cover them
- [runs/](runs/): the run table and a record of each run that decided
  something

## RTL freeze

The RTL is frozen at commit bf3f922, and the outline with it. From then on an
RTL change needs a reason from a report, a review or a failing test. The
first full pass through routing and sign-off called for no RTL change: its
fixes were in the layout scripts, the testbench and the specification.

## Open items

Nothing that the requirements or the locked limits ask for is open. These
weaknesses are known and stay listed:

- Two mutants survive: `bist_men_launch` of `u_wgt_bank_1` inverted, and
  the forward engine's `write_enable` without reset. Neither shows at the
  ports in any run of the testbench.
- The netlist simulations and the sign-off's runs on the final netlist have
  no cell delays, so no timing simulation with back-annotated delays has been
  run.
- The flow's own extraction reads up to 0.31 ns more setup slack than the
  sign-off on long wires. The ECO therefore times each round with the
  sign-off's extraction, and the flow's figures before the ECO are estimates.
- The block is flat, so there is no hierarchy to time flat.
- After a scan shift the functional state is undefined until both resets,
  and the stream outputs can toggle during shift, as the interface
  specification states.
