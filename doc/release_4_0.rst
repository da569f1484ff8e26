Release notes: Jalandhar-XPIC 4.0
=================================

Release 4.0 is the 160 MHz speed grade of the block: release 3.0's function
and clock gates at a core period of 6.25 ns, on a new layout on all layers in
the outline of releases 1.0 to 3.0. At the channel rate's 1,024 cycles a
block it carries 10 MS/s a polarization, eight channels at 1.25 MS/s. One
change is seen at the ports:

* The IDCODE's version field (bits 31:28) is 5 (``0x50000001``), so that the
  chip's test program tells 4.0 from the earlier releases through the TAP
  and picks its pattern set.

No value at the other ports or in the register map changes, and the cycle
counts are 3.0's. The die, the rows, the macros and the pins with their order
are those of 1.0, so the block replaces the earlier releases in the chip
without a change to the chip's floorplan or to its routing to the block. The
chip must clock it at 160 MHz at most and meet the same port budgets in
nanoseconds (integration notes, Clocks). ``make signoff`` rebuilds and signs
off releases 4.0 and 5.0. Releases 1.0 (commit debbc64), 1.1 (commit
997b3c6), 2.0 (commit 91f87e9) and 3.0 (commit 26aeb5a) stay as released and
build at commit d2bd1c7.

The figures below come from sign-off run 24 (``--record``, SIGNOFF PASS, 31
checks) on the layout that commit 25e4098 builds, and from the own checks and
records on the same layout. The constraints now time the release of
``fabric_rst_n`` against ``fabric_clk``. Sign-off run 38 on the same layout
with those constraints passed with the same timing, power and area figures,
and its hand-off constraints and Liberty views carry the release's checks
(run record Release of fabric_rst_n timed against fabric_clk). Its frozen
check compares the outline, rows and pins with release 1.0's power grid
stage, which ``make v1_0-reference`` rebuilds with the constraints as 1.0 was
built, since no later stage of 1.0 changes them.

How it was made
---------------

``rtl/`` and ``tb/`` stay as they are. The patches of 1.1, 2.0 and 3.0 and
then ``eco/rtl_4_0.patch`` turn a copy of the RTL into that of 4.0. That
patch changes only the IDCODE and, in the design description, core_clk's
period to 6.25 ns, from which the sign-off runs every bench at 160 MHz.
``eco/bench_4_0.patch`` changes only the register package of the 3.0 bench.

The constraints are their own files in ``constraints/v4_0``: the at-speed
modes, the resets, the scan ports and the crossings at 6.25 ns with
0.1875 ns of setup uncertainty. Release 1.0's electrical, port, shift and
scan-enable constraints serve unchanged, since their figures are in
nanoseconds or at the shift period. ``fabric_rst_n`` has the bus input
budget against ``fabric_clk``, so the recovery and removal of every bus
slave register that it clears are timed. Synthesis and every layout stage run
under ``build/v4_0`` in a work folder whose constraints are 4.0's as the
layout was built (``constraints/v4_0/as_built``, which bound ``fabric_rst_n``
as an asynchronous reset), with 3.0's scripts. The final stage, the views,
the own checks and the sign-off read the current constraints. Only the clock tree stage differs: ``flow/v4_0/cts.tcl`` runs 3.0's
tree script and then moves each SRAM's clock pins to a tap of their own on
the trunk (below).

What failed at 6.25 ns, and the fixes
-------------------------------------

The run record Timing of release 4.0 timed release 3.0's final layout and
3.0's RTL placed for 6.25 ns, by class of path, at the slow corner.

.. list-table::
   :header-rows: 1

   * - Class
     - 3.0 layout at 6.25 ns
     - 4.0 placed, ideal clocks
     - Cause and fix
     - 4.0 final layout
   * - SRAM DOUT into its read register
     - -0.210 ns, 83 endpoints
     - -0.356 ns, 17 endpoints
     - The SRAM was clocked 0.20 to 0.29 ns after its read registers, on a
       path that spends 6.09 ns of the period before any wire. The SRAM
       clock tap moves it about 0.3 ns earlier.
     - +0.168 ns
   * - Weight unit's update
     - -0.174 ns, 10 endpoints
     - +0.063 ns
     - Sized for 7.353 ns; synthesis and repair at 6.25 ns
     - +0.595 ns
   * - Transforms' butterflies
     - +0.071 ns
     - -0.237 ns, 23 endpoints
     - Ideal clocks and estimated wires; closed by the tree stage's repair
     - +0.569 ns
   * - Half cycle into falling-edge launch words
     - +0.430 ns
     - +0.049 ns
     - none needed
     - +0.597 ns
   * - Clock-gate enables (falling-edge gates worst)
     - +0.269 ns
     - +0.407 ns, 0.75 ns lead not yet in
     - closed by the tree stage's repair, which times the lead
     - +0.616 ns
   * - Launch words into SRAM inputs
     - +1.269 ns
     - met
     - the tap costs them about 0.35 ns
     - +1.058 ns
   * - Bus side (core clock)
     - +0.092 ns
     - +0.273 ns
     - none needed
     - +1.056 ns
   * - Crossings into and out of core_clk
     - +3.137 ns, +3.980 ns
     - met
     - none needed
     - +2.777 ns, +3.375 ns
   * - Stream inputs, outputs
     - +0.785 ns, +1.194 ns
     - +0.390 ns, +0.481 ns
     - none needed
     - +0.816 ns, +1.253 ns

The final column is the record's timing of the final layout with the flow's
extraction, which matches the sign-off's (worst difference +0.000 ns on the
200 worst endpoints). No RTL change was needed, and no pipeline stage was
added, so the transforms' schedule is 3.0's.

Two trials led there, each repeatable from the committed scripts. Trial 1
ran 3.0's stage scripts for 6.25 ns (``make v4_0-route
V40_CTS=flow/v3_0/cts.tcl``) and routed at -0.184 ns, with the SRAM reads the
only failing class. Trial 2 added the SRAM clock taps and routed at
+0.165 ns. The ECO found timing met on the sign-off's extraction in its
first round.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - 4.0
     - 3.0 (at 136 MHz)
   * - Setup at slow, every mode
     - 0, with 0.1875 ns of uncertainty
     - +0.170 ns in func, capture and mbist (an SRAM read), +0.787 ns in
       shift
     - +0.788 ns, +0.865 ns
   * - Hold
     - 0, at fast and slow
     - +0.086 ns at fast in every mode, +0.271 ns at slow
     - +0.079 ns, +0.230 ns
   * - Power at the workload
     - 105.7 mW at most (goal on ``power_mw``)
     - 102.62 mW
     - 85.58 mW (100.68 mW scaled to 160 MHz)
   * - Cell area
     - 928,390 um2 at most
     - 917,390 um2, 53.73% of the rows
     - 888,461 um2, 53.03%
   * - Outline, pins, pin order
     - 1.0's
     - 0 changes (frozen)
     - 0 changes
   * - Clock insertion and skew, registers and SRAM pins
     - 3.0 ns, 0.6 ns
     - core_clk 2.293 ns, 0.535 ns (earliest an SRAM pin, 1.758 ns);
       fabric_clk 0.512 ns, 0.022 ns; clock slew 67.8 ps at typical
     - 2.222 ns, 0.435 ns
   * - Hold buffers
     - 10% of cell area
     - 798 cells, 8,649 um2, 0.94%
     - 930 cells, 1.11%
   * - Static IR
     - 1.6% at the workload, MBIST within limits
     - 0.366% (4.39 mV) at the workload; 0.359% at 98.89 mW over the March
       run at 160 MHz
     - 0.31%, 0.31%
   * - Spares
     - about 1%, every cell within 150 um, a buffer in every cluster
     - 522 cells in 87 clusters, 0.96%; farthest cell 146.3 um
     - 510 cells, 0.99%, 147.9 um
   * - Scan and test
     - 16 chains within 2%, lockups, gates open in shift; netlist runs
       without and with delays; MBIST under 40,000 cycles
     - 16 chains of 446 or 447 flops, 3 lockups; shift, reset, MBIST at
       6.25 ns through the TAP and scan write-then-read pass on the final
       netlist without delays and with slow and fast delays; the MBIST run
       holds its enables for 5,123 cycles
     - the same at 7.353 ns
   * - Equivalence
     - full proof, and a failure on a bad input
     - 4,346 compare points proved; fails with the access gate tied open
       and on the RTL with 3.0's IDCODE (``u_tap.data_shift[28]``);
       sign-off equiv passes
     - 4,346 points
   * - Extraction
     - within 0.05 ns on the 200 worst endpoints
     - +0.000 ns
     - +0.000 ns
   * - Coverage and mutants
     - 90%; 85% and 70%
     - 99.05% lines, 98.33% branches; 29 of 30 and 19 of 20, the two
       survivors killed by the wrapper's unit test
     - 99.32%, 98.89%; 29 of 30, 19 of 20
   * - Hand-off
     - views equal to a rebuild
     - 11 of 11 in ``handoff_4_0/``
     - 11 of 11

Power by class against 3.0's, from ``flow/report_power.py`` on sign-off run
24 (runs/power_4_0.txt), with 3.0's figures scaled to 160 MHz:

=============  ======  ==============  ======
Class          4.0     3.0 at 160 MHz  Change
=============  ======  ==============  ======
Macros         39.85   39.90           -0.05
Registers      29.85   30.08           -0.23
Clock tree     13.03   13.16           -0.13
Clock gates    0.30    0.30            0.00
Logic          19.01   16.67           +2.34
Spares         0.58    0.57            +0.01
Total          102.62  100.68          +1.94
=============  ======  ==============  ======

The energy a cycle rises 1.9%, almost all of it in the logic, whose cells
synthesis and repair size up for 6.25 ns. The SRAM taps add 14 buffers and
remove 15 branch cells, and the tree's power falls slightly.

Hand-off set
------------

``handoff_4_0/`` holds the LEF, Liberty at slow, typical and fast, an SDC
for each mode at 6.25 ns, the chain description with the test set-up of 4.0,
the spare list and the checksums of the GDS, netlist and SPEF. The sign-off's
rebuilt check holds all 11 equal to the rebuild. The SDCs and Liberty views
carry the release of ``fabric_rst_n``: its input delay against ``fabric_clk``,
and its recovery and removal arcs.

Open items and known weaknesses
-------------------------------

- The sign-off's sdc check passes constraints that give a port named in the
  limits no input delay, as the constraints before the fix of
  ``fabric_rst_n`` did. ``make v4_0-reset-release`` stands in for it.
- The Liberty views carry a hold arc of ``fabric_rst_n`` against
  ``core_clk``, which the block's constraints do not check, since the release
  reaches the core domain through a reset synchronizer. The chip's timing
  must treat it as a crossing.
- The gate enables and the butterflies close only after the tree stage's
  repair: synthesis and placement time them with ideal clocks, which leave
  out the falling-edge gates' 0.75 ns lead and read the butterflies
  0.24 ns short. A later change to those stages should be judged after the
  tree.
- An SRAM is now the earliest clock sink, and the skew over registers and
  SRAM pins is 0.535 ns against 0.6 ns. The taps are not sized to the lead
  each read path needs.
- The synchronizers' first stages have about 1.1 ns less to resolve in than
  at 136 MHz. No MTBF figure is computed, because the kit gives no
  metastability data.
- The earlier releases' weaknesses hold for 4.0 as for 3.0: macro power
  from independent pin duties, the flow's own power reading low, no proof of
  4.0 against 3.0 at the ports beyond the equal RTL, no pattern set, the
  enables of the weight unit's and the MBIST controller's gates not observed
  in capture, spare flops on the free clock, and the DRC without density or
  fill.
