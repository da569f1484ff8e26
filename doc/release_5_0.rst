Release notes: Jalandhar-XPIC 5.0
=================================

Release 5.0 is the portrait part of the block, for the processor's row
floorplan, where the four blocks stand side by side between the
channelizer along the north and the routing switch along the south, each
in a slot about 1.4 times as tall as it is wide. It has release 4.0's
function at 160 MHz, in a core of 1,738.56 by 2,434.32 um (1.40:1), with the
sample inputs on the north edge, the sample outputs on the south edge and
the bus, TAP, scan, clock and reset ports on the west edge, each group in
release 1.0's order. One change is seen at the ports:

* The IDCODE reads ``0x60001001``: version field 6 and part number 1, so
  that the chip's test program tells the portrait part from the others
  through the TAP and picks its pattern set.

The ports keep 4.0's names, directions and widths, and no value in the
register map changes. ``make signoff`` rebuilds and signs off releases 4.0
and 5.0. Releases 1.0 (commit debbc64), 1.1 (commit 997b3c6), 2.0 (commit
91f87e9) and 3.0 (commit 26aeb5a) stay as released and build at commit
d2bd1c7.

The figures below come from sign-off run 27 (``--record``, SIGNOFF PASS with 31 checks passed)
on the layout that commit 84b3208 builds, and from the own checks and records
on the same layout. The constraints now time the release of ``fabric_rst_n``
against ``fabric_clk``. Sign-off run 36 (``--record``) on the same layout with
those constraints passed with the same timing, power and area figures, and
its hand-off constraints and Liberty views carry the release's checks (run
record Release of fabric_rst_n timed against fabric_clk).

How it was made
---------------

``rtl/`` and ``tb/`` stay as they are. The patches of 1.1 to 4.0 and then
``eco/rtl_5_0.patch`` turn a copy of the RTL into 5.0's; that patch changes
only the IDCODE. ``eco/bench_5_0.patch`` changes only the register package.
The constraints are 4.0's, and synthesis and the layout stages up to the
repair rounds read them as the layout was built. Synthesis and every stage before the clock tree
also read the clock latency that the tree will give
(``constraints/v5_0/expected_latency.sdc``), generated from 4.0's routed
tree. The layout runs under ``build/v5_0`` with 5.0's own floorplan, grid,
placement, stitching, detailed placement, tree and routing scripts in
``flow/v5_0``, each a copy of an earlier one where the portrait geometry
changes what it does, and with 1.0's scan swap, ECO rounds and final stage.

Arrangement
-----------

Release 4.0's two columns of face-to-face pairs do not fit a 1,739 um core
side by side, and stacked as staggered columns they overlap over 570 um of
height with 241 um of rows between them, where global route overflowed by
3,513 tracks. The run record Floorplan of release 5.0 compares that
arrangement with pairs turned through 90 degrees; the turned one goes on,
at 9 tracks of overflow and the shortest wire. Each pair's left macro is
R90 and its right one R270, both pin edges facing a vertical channel that
holds the pair's wrappers. The west column holds forward pairs A and B above
weight pair A, the east column inverse pairs A and B above weight pair B,
and the overlap pair hangs from the north edge in the middle, with the
``in_*`` pins at its channel's north end. A first turned run with the
forward pairs at the two ends of the west column lost 2.1 ns on the forward
engine's multiplexer of their read data, which is why each engine's pairs
stand together.

Timing fixes
------------

.. list-table::
   :header-rows: 1

   * - Class
     - Placed, ideal clocks
     - Placed, expected latency
     - Final layout
   * - SRAM DOUT into its read register
     - -0.601 ns, 599 endpoints
     - -0.298 ns, 178 in all classes
     - +0.150 ns
   * - Half cycle into falling-edge launch words
     - -0.040 ns
     - +0.021 ns
     - +0.624 ns
   * - Clock-gate enables
     - +0.860 ns
     - +0.262 ns
     - +0.725 ns
   * - Transforms' butterflies
     - -0.331 ns
     - -0.331 ns
     - +0.544 ns
   * - Weight unit's update
     - +0.029 ns
     - +0.029 ns
     - +0.548 ns
   * - Bus side (core clock)
     - +0.482 ns
     - +0.482 ns
     - +0.797 ns
   * - Launch words into SRAM inputs
     - +1.066 ns
     - +0.816 ns
     - +1.118 ns
   * - Crossings into and out of core_clk
     - +4.703 ns, +3.780 ns
     - +4.703 ns, +3.780 ns
     - +3.349 ns, +4.003 ns
   * - Stream inputs, outputs
     - +0.364 ns
     - +0.364 ns
     - +0.864 ns, +1.083 ns

The placed columns are the timing record's on 5.0's detailed placement at
the slow corner; the final column is its timing of the routed layout with
the flow's extraction, which the final layout keeps, since the first ECO
round found timing met, and which matches the sign-off's (worst difference
+0.000 ns on the 200 worst endpoints). The sign-off's own worst setup is
+0.153 ns, on an SRAM read.

- SRAM clock pins: the tree script gives each SRAM a tap on its clock path
  chosen for a latency target of the registers' median less 0.25 ns, with
  a buffer stage ahead of the tap where that comes nearer. The SRAM pins
  came out 1.605 to 1.708 ns against a target of 1.642 ns on the tree
  stage's estimate. A first routing with 0.2 ns of lead left the reads of
  ``u_fwd_bank_0`` 0.016 ns short after three ECO rounds.
- MBIST enable: it reaches the launch words of all 14 wrappers, up to
  1.8 mm away, in half a cycle. On repair's own buffers it missed by over
  1 ns, and repair then gave up on every path. It now gets repeaters of its
  own at detailed placement: 32 ``sg13g2_buf_8`` in chains from two root
  buffers, kept from later repair.
- Gate enables and butterflies: with the expected latency, placement reads
  the gate enables at +0.133 ns instead of +0.731 ns with ideal clocks,
  close to the tree's +0.264 ns, and repairs them with the right budget
  (run record Floorplan of release 5.0, Expected latency before the tree).
- Antennas: the ports behind the west column and on the north edge reach
  their buffers over long Metal5 wires, which antenna repair left alone,
  since detailed placement keeps repair off port nets. 5.0's routing frees
  those nets while antenna repair runs.
- Spares: the cells that the ECO rounds add can land in rows that no
  placed cell used at detailed placement. A first final layout had two ECO
  buffers 151 and 159 um from every cluster, so the spare sites now cover
  every row, sampled every 20 um, as well as the placed cells.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - 5.0
     - 4.0
   * - Setup at slow, every mode
     - 0, with 0.1875 ns of uncertainty
     - +0.153 ns
     - +0.170 ns
   * - Hold at fast
     - 0
     - +0.083 ns
     - +0.086 ns
   * - Power at the workload
     - 105.7 mW at most (goal on ``power_mw``)
     - 99.76 mW
     - 102.62 mW
   * - Cell area
     - 928,390 um2 at most
     - 912,213 um2, 53.48% of the rows
     - 917,390 um2, 53.73%
   * - Outline and pins
     - core 1.37 to 1.43:1, die at most 4,410,000 um2, pins on their
       edges in 1.0's order, 4.0's ports
     - core 1.400:1, die 4,321,175 um2, every pin in place; 0 changes to
       the ports (frozen)
     - 1.0's outline
   * - Wire length
     - none
     - 4.38 m
     - 4.62 m
   * - Clock insertion and skew, registers and SRAM pins
     - 3.0 ns, 0.6 ns
     - core_clk 1.889 ns, 0.406 ns (earliest an SRAM pin, 1.484 ns);
       fabric_clk 0.677 ns, 0.015 ns
     - 2.293 ns, 0.535 ns
   * - Hold buffers
     - 10% of cell area
     - 566 cells, 5,919 um2, 0.65%
     - 798 cells, 0.94%
   * - Static IR
     - 1.6% at the workload, MBIST within limits
     - 0.606% (7.28 mV) at the workload; 0.697% (8.37 mV) at 98.27 mW over the March run
     - 0.366%, 0.359%
   * - Spares
     - about 1%, every cell within 150 um, a buffer in every cluster
     - 618 cells in 103 clusters, 1.14%; farthest cell 147.0 um
     - 522 cells, 0.96%, 146.3 um
   * - Scan and test
     - 16 chains within 2%, lockups, gates open in shift; netlist runs
       without and with delays; MBIST under 40,000 cycles
     - 16 chains of 446 or 447 flops, each on a stretch of the core;
       shift, reset, MBIST at 6.25 ns through the TAP and scan
       write-then-read pass on the final netlist without delays and with
       slow and fast delays, and fail on their broken inputs
     - the same
   * - Equivalence
     - full proof, fails on a bad netlist and on 4.0's IDCODE
     - 4,346 compare points proved; fails with the access gate tied open,
       and on the RTL with 4.0's IDCODE at ``u_tap.data_shift[12]``,
       ``[28]`` and ``[29]``; sign-off equiv passes
     - 4,346 points
   * - Extraction
     - within 0.05 ns on the 200 worst endpoints
     - +0.000 ns
     - +0.000 ns
   * - DRC with the kit's extra rules
     - no marker, with its own ``--out``
     - 0 markers from 862 rules, density not checked (runs/release_5_0.rst)
     - 0 markers
   * - Hand-off
     - views equal to a rebuild
     - 11 of 11 in ``handoff_5_0/``
     - 11 of 11

Power by class against 4.0's, from ``flow/report_power.py`` on sign-off run
27 (runs/power_5_0.txt):

=============  ======  ======  ======
Class          5.0     4.0     Change
=============  ======  ======  ======
Macros         39.88   39.85   +0.03
Registers      29.81   29.85   -0.04
Clock tree     12.96   13.03   -0.07
Clock gates     0.30    0.30    0.00
Logic          16.12   19.01   -2.89
Spares          0.69    0.58   +0.11
Total          99.76   102.62  -2.86
=============  ======  ======  ======

The logic draws 2.89 mW less, on 5% less wire (4.38 m against 4.62 m):
the turned columns leave a central region of one piece, and each engine
sits between its own pairs. The spares rise with the 16 more clusters that
cover every row.

Hand-off set
------------

``handoff_5_0/`` holds the LEF with the portrait outline and pins, Liberty
at slow, typical and fast, an SDC for each mode at 6.25 ns, the chain
description with the test set-up of 5.0, the spare list and the checksums
of the GDS, netlist and SPEF. The sign-off's rebuilt check holds all 11
equal to the rebuild. The SDCs and Liberty views carry the release of
``fabric_rst_n``: its input delay against ``fabric_clk``, and its recovery
and removal arcs. The integration notes give the outline, the pins by
edge, the supply taps and the slot that the part fits.

Open items and known weaknesses
-------------------------------

- The sign-off's sdc check passes constraints that give a port named in the
  limits no input delay, as the constraints before the fix of
  ``fabric_rst_n`` did. ``make v5_0-reset-release`` stands in for it.
- The Liberty views carry a hold arc of ``fabric_rst_n`` against
  ``core_clk``, which the block's constraints do not check, since the release
  reaches the core domain through a reset synchronizer. The chip's timing
  must treat it as a crossing.
- The SRAM read paths keep the least slack, and they rest on the SRAMs'
  lead: a first routing at 0.2 ns of lead missed by 0.016 ns. The lead of
  0.25 ns leaves the skew at the figure below, against 0.6 ns.
- The ports' flow-control pins lie far from their registers: ``out_ready``
  on the south edge and the output stage beside the inverse pairs, and
  the bus pins over the west edge up to 1.8 mm from the bus slave, at
  placement. Every port keeps its budget.
- The ECO rounds still insert buffers on wires over 600 um when a round
  repairs, which the first final layout showed with over 1,000 buffers; the
  final layout's first round found timing met and added none.
- The tap delay in the tree script (0.19 ns, and 0.10 ns for a stage) was
  measured on this tree and is not derived from the kit, so a later tree
  must check the report of each SRAM against its target.
- The synchronizers' first stages have about 1.1 ns less to resolve in
  than at 136 MHz, and no MTBF figure is computed, since the kit gives no
  metastability data.
- The earlier releases' weaknesses hold for 5.0 as for 4.0: macro power
  from independent pin duties, the flow's own power reading low, no proof
  of 5.0 against 4.0 at the ports beyond the equal RTL, no pattern set, the
  enables of the weight unit's and the MBIST controller's gates not
  observed in capture, spare flops on the free clock, and the DRC without
  density or fill.
