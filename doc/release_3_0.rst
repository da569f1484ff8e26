Release notes: Jalandhar-XPIC 3.0
=================================

Release 3.0 is a new layout of the block on all layers, in the outline of
releases 1.0 and 2.0, that draws 85.6 mW at the workload against 2.0's
104.2 mW, 17.9% less. It has the function of release 2.0, with clock gates
in front of the registers that idle through most of the workload, and one
change seen at the ports:

* The IDCODE's version field (bits 31:28) is 4 (``0x40000001``), so that
  the chip's test program tells 3.0 from the earlier releases through the TAP
  and picks its pattern set.

No value at the other ports or in the register map changes. The die, the
rows, the macros and the pins with their order are those of 1.0 and 2.0, so
the block replaces the earlier releases in the chip without a change to the
chip's floorplan or to its routing to the block. Releases 1.0 (commit
debbc64), 1.1 (commit 997b3c6) and 2.0 (commit 91f87e9) stay as released,
and ``make signoff`` rebuilds and signs off all four.

How it was made
---------------

``rtl/`` and ``tb/`` stay as they are. The patches of 1.1 and 2.0 and then
``eco/rtl_3_0.patch`` turn a copy of the RTL into that of 3.0, and
``eco/bench_3_0.patch`` changes only the register package of the 2.0 bench.
Synthesis runs the script and settings of 1.0, which keep the RTL's gates.
The layout runs the stage scripts of 2.0, with three differences: a copy of
the clock tree stage (``flow/v3_0/cts.tcl``) that hangs every gate on the
trunk, the spare mix of ``flow/v3_0/spare_mix.tcl`` through a setting that
2.0's spare script reads, and OpenROAD's extraction of the final DEF
(``flow/extract.tcl``). The specification's section Release 3.0 gives the
plan, the design review's findings R7-1 to R7-19 its review, and the run
records Power of release 2.0 and Release 3.0 power recovery the figures.

Where the power went
--------------------

The 74 new gates hold 3,020 registers: the read words, launch words and
BIST launch words of the 14 bank wrappers, the input stage's sample, queue,
loader and load words, the output stage's queue and three groups of the
register file. Where these registers loaded on every cycle in 2.0 (the
launch words and the input stage's pipeline), they now load only when a
reader uses them, and the rest keep their 2.0 load condition exactly.
Synthesis does not infer gates in this design, because the scan bypass of
the reset synchronizer puts every enable behind a clear that it does not
take for a reset, so the gates are in the RTL.

By class, from sign-off runs 17 and 21 (``flow/report_power.py``):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.0 (mW)
     - Release 3.0 (mW)
     - Difference (mW)
   * - Registers
     - 37.38
     - 25.57
     - -11.81
   * - of which clock pins (estimate)
     - 26.77
     - 15.59
     - -11.18
   * - Clock tree
     - 16.50
     - 11.18
     - -5.31
   * - Clock gates
     - 0.01
     - 0.25
     - +0.25
   * - Logic
     - 14.89
     - 14.17
     - -0.72
   * - Macros
     - 34.90
     - 33.92
     - -0.98
   * - Spares
     - 0.50
     - 0.49
     - -0.02
   * - Total
     - 104.17
     - 85.58
     - -18.60

The macros draw less because their address and data pins hold still while
they are not accessed. The transforms, busy in 99% of the workload's
cycles, and the weight unit, which keeps its own gate, change little.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 2.0
     - Run
   * - Power at the workload
     - 85.58 mW (goal at most 88.5 mW)
     - 104.17 mW
     - sign-off runs 21 and 17
   * - Cell area, spares included
     - 888,461 um2 (51,729 cells), 53.03% of the rows
     - 912,455 um2 (54,571 cells), 53.61%
     - sign-off run 21, goal at most 928,390 um2
   * - Setup slack at slow, func, capture and mbist / shift
     - +0.788 ns / +0.865 ns
     - +0.641 ns / +1.052 ns
     - sign-off run 21
   * - Hold slack at fast / slow
     - +0.079 ns / +0.230 ns
     - +0.071 ns / +0.252 ns
     - sign-off run 21
   * - Clock insertion and skew at every register, ``core_clk``, slow
     - 2.222 ns and 0.435 ns (sign-off: 1.844 ns and 0.414 ns)
     - 1.773 ns and 0.293 ns
     - ``make v3_0-backend-checks``, sign-off run 21 clocks
   * - Clock insertion and skew, ``fabric_clk``, slow
     - 0.495 ns and 0.010 ns
     - 0.471 ns and 0.013 ns
     - ``make v3_0-backend-checks``
   * - Clock slew at the registers, typical
     - 71.1 ps
     - 67.6 ps
     - sign-off run 21, limit 150 ps
   * - Hold buffers, ``hold*`` cells of the final database
     - 930 cells, 9,849 um2, 1.11%
     - 444 cells, 4,576 um2, 0.50%
     - ``make v3_0-backend-checks``; the area record's script gives the
       same on both databases
   * - Static IR drop at the workload / over the MBIST run
     - 0.31% (3.71 mV) / 0.31% (3.73 mV) at 83.9 mW
     - 0.37% / 0.37% at 104.3 mW
     - sign-off run 21, ``make v3_0-mbist``
   * - Spare cells and their reach
     - 510 cells in 85 clusters, 0.99% of the placed cells, a buffer in each;
       farthest cell 147.9 um from a cluster's centre, median 66 um
     - 792 cells in 88 clusters, 1.45%, no buffer; farthest 146.7 um
     - ``make v3_0-backend-checks``
   * - Scan chains, scan enable arrival
     - 16 chains of 446 or 447 flops, 3 lockup latches; 4.122 ns
     - 16 chains of 446 or 447 flops, 3 lockup latches; 5.618 ns
     - chain description, ``make v3_0-backend-checks``
   * - Throughput and latency
     - 906 cycles a block, 2,942 cycles
     - the same
     - sign-off run 21, goals
   * - DRC, LVS, antenna, router
     - 0, clean, 0, 0
     - the same
     - sign-off run 21
   * - Equivalence with the patched RTL
     - proved, 4,346 compare points, none undecided; fails on a netlist
       with the register file's access gate tied open, and on a copy of the
       RTL with 2.0's IDCODE at ``u_tap.data_shift[28]`` to ``[30]``
     - proved, 4,124 compare points
     - ``make v3_0-equivalence v3_0-equivalence-gate-bad
       v3_0-equivalence-bad``
   * - Coverage, mutants
     - 99.32% of lines, 98.89% of branches; 29 of 30 and 19 of 20 in
       control
     - 99.32% and 98.92%; 30 of 30, 20 of 20
     - sign-off run 21
   * - Netlist simulations
     - shift through all 16 chains with every gate open, reset, MBIST
       through the TAP and scan write-then-read pass, without delays and
       with the delays of slow and fast
     - the same
     - ``make v3_0-netsim v3_0-sdf-sim``
   * - Flow's extraction against the sign-off's, 200 worst endpoints
     - median +0.000 ns, worst +0.000 ns
     - median -0.007 ns, worst -0.070 ns
     - ``make v3_0-correlate-extraction``
   * - Hand-off views equal to a rebuild
     - 11 of 11 in ``handoff_3_0/``
     - 11 of 11 in ``handoff_2_0/``
     - sign-off run 21, rebuilt

Against release 2.0, 3.0 gains 0.147 ns of setup slack at slow in func and
8 ps of hold slack at fast, gives up 0.187 ns of setup slack in shift and
0.45 ns of clock insertion, and takes 24,000 um2 less cell area, because the
gated words lost their load multiplexers and the spare clusters shrank. The
hold buffers doubled, to 1.11% of the cell area. Where they sit was not
read.

The flow's extraction now equals the sign-off's. The layout tool's own
extraction, which 2.0 used, gave 2.3% more capacitance on the median net and
up to 24% on some long ones against OpenROAD's with the same rules, which is
what the sign-off runs: that was the cause of 2.0's miss.

Hand-off set
------------

The 3.0 views are under ``handoff_3_0/``, in the same form as those of the
earlier releases, with the spare list (510 cells) and the SHA-256 of the
GDS, the final netlist and the three SPEFs, which ``make v3_0-views`` writes
to ``build/v3_0/``. The chains are new, since the placement is, and many of
their flops sit behind clock gates. Every gate is open while ``test_mode``
and ``scan_enable`` are both high, so the chains shift as before. In capture
the gates of the wrappers, the stages and the register file follow their
functional enables, so a pattern set must be made from the 3.0 netlist with
a generator that models the gates. The chain description's set-up says so.

Open items and known weaknesses
-------------------------------

* The sign-off computes each macro's clock power from the duties of its
  enable, read and write pins taken one by one. A netlist run of 2.0's
  workload that counted the macros' states together put their clock pins at
  38.8 mW against 32.8 mW, so the macros may draw about 6 mW more in both
  releases than the figures say.
* The flow's own power analysis (``make v3_0-power``) gives 77.6 mW for the
  3.0 layout and 92.2 mW for 2.0, 8 to 12 mW under the sign-off,
  because the layout tool weights the flops' clock-pin tables otherwise. It
  serves to compare layouts.
* The locked bench sees neither power nor capture, so two mutants survive
  it: a launch gate's test enable inverted and the BIST launch gate without
  ``test_mode``. The wrapper's unit test (``make v3_0-gating-test``) kills
  both.
* Nothing proves 3.0 equal to 2.0 at the ports, because the launch words and
  the input stage's words now differ in cycles in which nothing reads them.
  Against 2.0's RTL the proof fails on 1,573 points. The 3.0 netlist is
  proved equal to the 3.0 RTL, which passes the locked bench.
* The enables of the weight unit's and the MBIST controller's gates are not
  observed in capture, because those gates stay open through test mode. No
  pattern set exists for any release.
* The spare flops stay on the free clock (0.49 mW), and no spare clock gate
  is added for an ECO on a gate.
* Every other open item of the earlier releases stays open: the timed
  simulations at slow and fast only, glitch power, the state after a scan
  shift, no metal fill or density check, the registers-paired equivalence
  proof, and the sign-off's RTL check resting 479 of 25,583 compare points
  on random cycles.
