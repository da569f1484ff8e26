Timing of release 4.0 at 6.25 ns
================================

What fails when release 3.0 runs at 160 MHz, by class of path, and what each trial towards release 4.0
gave. The specification's Release 4.0 section holds the plan that follows from it.

How the record is made
----------------------

``make v4_0-timing-record`` times two layouts with release 4.0's constraints (``constraints/v4_0``:
core_clk at 6.25 ns, 0.1875 ns of setup uncertainty, 5% derates, every bound of one core period at
6.25 ns) in each of the four modes at the slow corner:

- release 3.0's final layout, with its slow parasitics from the flow's extraction (which matched the
  sign-off's within 0.000 ns on release 3.0) and propagated clocks;
- release 3.0's RTL with the 4.0 IDCODE, synthesized for 6.25 ns, placed, scan-swapped, stitched and
  repaired through detailed placement by the release 3.0 scripts, with ideal clocks and parasitics
  estimated from the placement.

``flow/v4_0/timing_record.tcl`` writes, for each mode, the worst slack, the total negative slack, every
failing endpoint's worst path and the worst path of each class (SRAM reads, the half cycle into the
falling-edge launch registers, clock-gate enables, the transforms, the weight unit, the bus side, the
stream inputs and outputs). ``flow/timing_record.py`` groups the failing endpoints by class and splits
each class's worst path into launch and capture clock insertion, cell and wire delay, setup and the
edges' distance. It stops on a missing report, a summary without its figures or a path it cannot read,
and it also prints the kit's slow clock-to-DOUT of each SRAM. Its output for these two runs is the
generated file ``runs/timing_4_0_tables.rst``. The same target times a later stage of 4.0 with
``V40_RECORD_STAGE``, ``V40_RECORD_TREE=1`` and ``V40_RECORD_SPEF``.

What the two runs show
----------------------

Release 3.0's layout at 6.25 ns
  func, capture and mbist: worst -0.210 ns, total -7.562 ns, 93 failing endpoints; shift +0.815 ns.
  83 of the endpoints are SRAM reads (total -6.638 ns), on 12 of the 14 SRAMs, and 10 are the weight
  unit's update (-0.924 ns: ``power``, ``gradient_*``, ``candidate_*``, ``coupled_real``). Every other
  class meets: butterflies +0.071 ns, bus side +0.092 ns, clock-gate enables +0.269 ns (a falling-edge
  gate of an inverse bank), the half cycle into a falling-edge launch word +0.430 ns, stream inputs
  +0.785 ns, outputs +1.194 ns. The sign-off's own timing of the same layout with the 4.0 limits
  (``signoff run signoff/xpic_4_0.toml --only timing -D release=build/v3_0``) gave -0.21036 ns and 90
  failing endpoints, with electrical, clocks, constrained and sdc passing.

Release 3.0's RTL placed for 6.25 ns
  func, capture and mbist: worst -0.356 ns, total -6.363 ns, 40 failing endpoints; shift +1.036 ns.
  17 SRAM reads (-3.496 ns) and 23 butterfly products (-2.867 ns, ``product_*`` behind
  ``twiddle_*``). The weight unit meets (+0.063 ns) once synthesized and sized for 6.25 ns.

The SRAM read path
  Its worst path in 3.0's layout: the SRAM's clock arrives at 1.928 ns, its read register's at
  1.732 ns; 5.579 ns from clock to DOUT (the kit's 5.31 ns with the 5% late derate), 0.189 ns in a
  buffer that repair put on DOUT, and a setup of 0.345 ns. With zero skew and no buffer the path would
  keep about +0.18 ns, so the 0.20 to 0.29 ns by which the SRAM's clock trails its read registers' is
  the cause. In 3.0's tree an SRAM is a leaf of its channel's branch, two or three levels below the
  branch's head, while its read registers sit behind the read gate, whose tree the trunk balances.

Trials
------

Each trial runs from the committed scripts; its settings are named so that it can be repeated. Figures
are the record's, at the slow corner, with the flow's extraction of the routed layout.

Trial 1: release 3.0's stage scripts at 6.25 ns
  ``make v4_0-route V40_CTS=flow/v3_0/cts.tcl``: synthesis, placement, tree and routing for 6.25 ns,
  with 3.0's tree. Routed: -0.184 ns, total -2.043 ns, 72 failing endpoints, every one an SRAM read
  (launch 2.125 ns, capture 1.831 ns). Every other class met: butterflies +0.257 ns, weight unit
  +0.296 ns, gate enables +0.535 ns, half cycle into launch words +0.564 ns, bus side +0.971 ns,
  stream inputs +0.852 ns, outputs +1.181 ns. So the butterflies' and the weight unit's misses were the
  netlist's sizing for 7.353 ns, and only the SRAM reads need a change.

Trial 2: SRAM clock taps (the committed flow)
  ``make v4_0-route``: trial 1 with ``flow/v4_0/cts.tcl``, which moves the SRAMs' clock pins to taps on
  the trunk after 3.0's tree and repairs again. Before that repair the worst slack was -0.213 ns and
  the total -0.312 ns; after it, +0.031 ns by the tree stage's estimate. Routed: +0.165 ns in func,
  capture and mbist, +0.702 ns in shift, no failing endpoint. Worst by class: SRAM reads +0.165 ns
  (launch 1.775 ns, capture 1.838 ns), butterflies +0.491 ns, weight unit +0.527 ns, half cycle into
  launch words +0.605 ns, gate enables +0.608 ns, stream inputs +0.787 ns, bus side +0.978 ns, stream
  outputs +1.235 ns. Hold at fast +0.062 ns. The clock check on the routed layout: insertion 2.305 ns,
  skew 0.538 ns with an SRAM clock pin as the earliest sink (1.767 ns).

No RTL change was needed, so release 4.0's RTL patch changes only the IDCODE.
