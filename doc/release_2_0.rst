Release notes: Jalandhar-XPIC 2.0
=================================

Release 2.0 is a new layout of the block on all layers, in the outline of
release 1.0, that meets the specification's 54% utilization. Release 1.0
missed it with 54.87% of the rows. Release 2.0 has the function of release
1.1, and one change:

* The IDCODE's version field (bits 31:28) is 3 (``0x30000001``), so that
  the chip's test program tells 2.0 from 1.1 and 1.0 through the TAP and
  picks the pattern set of each.

Every channel reads ``CHAN_CFG.freeze = 1`` after a core reset, as in 1.1
(integration notes, Warm restart). The die, the rows, the macros and the
pins with their order are those of release 1.0, so the block replaces the
earlier releases in the chip without a change to the chip's floorplan or to
its routing to the block. Releases 1.0 (commit debbc64) and 1.1 (commit
997b3c6) stay as released, with their notes, views and records, and ``make
signoff`` rebuilds and signs off all three.

How it was made
---------------

The RTL and the bench of 1.0 stay as they are. ``eco/rtl_1_1.patch`` and
``eco/rtl_2_0.patch`` turn a copy of the RTL into that of 2.0, and
``eco/bench_1_1.patch`` and ``eco/bench_2_0.patch`` a copy of the bench,
whose 2.0 patch changes only the register package. Synthesis runs the
script and settings of 1.0. The layout runs the stages of 1.0 for the power
grid, the scan swap, stitching, the ECO rounds and the final stage, and its
own scripts (``flow/v2_0``) for the rest. The specification's section
Release 2.0 gives the plan, the design review's findings R6-1 to R6-7 its
review, and the run records Cell area of release 1.0 and Release 2.0 area
recovery the figures.

Where the area came back
------------------------

.. list-table::
   :header-rows: 1

   * - Measure
     - Release 1.0 (um2)
     - Release 2.0 (um2)
   * - Clock tree: each leaf sized down to the smallest cell that keeps its
       registers' clock slew under 0.15 ns at slow
     - 52,730
     - 26,568
   * - Tie cells: up to eight neighbouring macro pins share one
     - 19,850
     - 10,240
   * - Wire-bound buffers: no length bound in the repair on global routes
     - 14,824
     - 3,139
   * - Placement and detailed placement without the repair of nets that
       switching neighbours could disturb, as the later stages of 1.0
     - not counted alone
     - 9,200 less in a trial
   * - Spares: 88 clusters by coverage, nine cells each, against 61 of twelve
     - 10,846
     - 12,773
   * - All cells, spares included
     - 963,889
     - 912,455

The floorplan of 2.0 takes the core of 1.0 as it stands. The 2.0 netlist is
4,214 um2 larger than 1.0's, and the 1.0 floorplan script, which derives the
core from the netlist, made the die 5.76 um wider on the first build, which
the sign-off's frozen check caught. The routing stage repairs antennas once
more after detailed routing, because the ECO rounds found nothing to repair
and a port's long Metal5 wire broke the antenna rule.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 1.0
     - Run
   * - Cell area, spares included
     - 912,455 um2 (54,571 cells)
     - 963,889 um2 (58,148 cells)
     - sign-off run 17, goal at most 928,390 um2
   * - Utilization of the rows (4,098,055 um2)
     - 53.61%
     - 54.87%
     - sign-off run 17; ``make v2_0-backend-checks`` reads 53.48% over
       its own rows' span of 4,107,722 um2
   * - Setup slack at slow, func, capture and mbist / shift
     - +0.641 ns / +1.052 ns
     - +0.387 ns / +1.050 ns
     - sign-off run 17
   * - Hold slack at fast / slow
     - +0.071 ns / +0.252 ns
     - +0.078 ns / +0.276 ns
     - sign-off run 17
   * - Clock insertion and skew, ``core_clk`` / ``fabric_clk``, slow
     - 1.773 and 0.293 ns / 0.471 and 0.013 ns
     - 1.909 and 0.306 ns / 0.468 and 0.017 ns
     - ``make v2_0-backend-checks``
   * - Clock slew at the registers, typical
     - 67.6 ps
     - 37.2 ps
     - sign-off run 17, limit 150 ps
   * - Hold buffers
     - 444 cells, 4,576 um2, 0.50% of the final database, by the own check
       and the area record alike (these notes first gave 376 cells and
       4,003 um2, from a check run whose database was not kept)
     - 454 cells, 4,728 um2, 0.49%
     - ``make v2_0-backend-checks``
   * - Power and static IR drop at the workload
     - 104.2 mW, 0.37% (4.46 mV)
     - 116.8 mW, 0.41% (4.90 mV)
     - sign-off run 17
   * - Power and static IR drop over the MBIST run
     - 104.3 mW, 0.37% (4.45 mV)
     - 115.3 mW, 0.41% (4.87 mV)
     - ``make v2_0-mbist``
   * - Spare cells and their reach
     - 792 cells in 88 clusters, 1.45% of the cells; farthest cell 146.7 um
       from a cluster's centre, median 65 um
     - 732 cells in 61 clusters, 1.3%; farthest 182 um, median 80 um
     - ``make v2_0-backend-checks``
   * - Scan chains, scan enable arrival
     - 16 chains of 446 or 447 flops, 3 lockup latches; 5.618 ns
     - 16 chains of 446 or 447 flops, 3 lockup latches; 4.637 ns
     - chain description, ``make v2_0-backend-checks``
   * - Throughput and latency
     - 906 cycles a block, 2,942 cycles
     - the same
     - sign-off run 17, goals
   * - DRC, LVS, antenna, router
     - 0, clean, 0, 0
     - the same
     - sign-off run 17
   * - Equivalence with the patched RTL
     - proved, 4,124 compare points, none undecided; fails against the 1.1
       RTL at ``u_tap.data_shift[28]``
     - proved, 4,124 compare points
     - ``make v2_0-equivalence v2_0-equivalence-bad``
   * - Coverage, mutants
     - 99.32% of lines, 98.92% of branches; 30 of 30 and 20 of 20 in control
     - 99.18% and 97.48%; 30 of 30, 20 of 20
     - sign-off run 17
   * - Netlist simulations
     - shift through all 16 chains, reset, MBIST through the TAP and scan
       write-then-read pass, without delays and with the delays of slow and
       fast
     - the same
     - ``make v2_0-netsim v2_0-sdf-sim``
   * - Flow's extraction against the sign-off's, 200 worst endpoints
     - median -0.007 ns, worst -0.070 ns (one endpoint over 0.05 ns)
     - median +0.001 ns, worst +0.037 ns
     - ``make v2_0-correlate-extraction``
   * - Hand-off views equal to a rebuild
     - 11 of 11 in ``handoff_2_0/``
     - 11 of 11 in ``handoff/``
     - sign-off run 17, rebuilt

Against release 1.0, 2.0 gives up 7 ps of hold slack at fast and gains
0.254 ns of setup slack at slow.

Hand-off set
------------

The 2.0 views are under ``handoff_2_0/``, in the same form as those of 1.0
and 1.1: the abstract, Liberty at slow, typical and fast, one SDC per mode,
the chain description opening with the test set-up, the spare list (792
cells), and the SHA-256 of the GDS, the final netlist and the three SPEFs,
which ``make v2_0-views`` writes to ``build/v2_0/``. The abstract's 250
pins equal those of 1.0 in layer, shape, direction and use, and their
antenna figures follow the new wiring. The chains are new, since the placement is, and the
chain bit of each ``chan_freeze`` flop holds the complement of ``freeze``,
so a pattern set must be made from the 2.0 netlist. The register map gives
the reset values and IDCODE of all three releases.

Open items and known weaknesses
-------------------------------

* The flow's own extraction misses its 0.05 ns aim against the sign-off's
  on one of the 200 worst endpoints: ``u_wgt_bank_1.data_launch[58]`` reads
  0.070 ns less slack with the flow's parasitics, whose last net
  (0.144 pF against the sign-off's 0.127 pF) runs from the weight unit into
  the ``weight_a`` channel. The flow's figure is the pessimistic one, and
  the ECO rounds read the sign-off's extraction, as in 1.0.
* The spares take 1.45% of the cells against about 1%, to keep every cell
  within 150 um of a cluster, and the cluster has no buffer: two inverters
  stand in for one.
* The kit's DRC deck with its extra rules ran once on the 2.0 GDS: 862
  rules, no marker (run record Release 2.0 area recovery). Density was not
  checked, and the block has no metal fill.
* No pattern set exists for any release, and each needs its own.
* Every other open item of 1.0 and 1.1 stays open but the utilization and
  the spare reach: the timed simulations at slow and fast only, glitch
  power, the state after a scan shift, no metal fill or density check, the
  registers-paired equivalence proof, and the sign-off's RTL check resting
  478 of 25,583 compare points of 2.0 on random cycles.

Release runs
------------

Release 2.0 is commit 91f87e9. A clean clone of it with an empty build
folder rebuilt and signed off the three releases with ``make signoff`` in
74 minutes (sign-off run 18, SIGNOFF PASS for 1.0, 1.1 and 2.0, with 30, 31
and 32 checks passed), and ``signoff run signoff/xpic_2_0.toml --release``
held every release bar (sign-off run 19), as the run record Release 2.0
gives. The commits after 91f87e9 add these records and change no input of
the build.

Rebuilding
----------

In a clean clone, with the tools that the README lists::

    make signoff
    signoff run signoff/xpic_2_0.toml --release

``make signoff`` builds and signs off release 1.0, then the 1.1 ECO on its
database, then release 2.0.
