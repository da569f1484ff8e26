Floorplan of release 5.0
========================

Release 5.0 puts release 4.0's function into a portrait core of 1,738.56 by
2,434.32 um (3,622 sites by 644 rows, 1.400:1) in a die of 1,758.72 by
2,457.00 um (4,321,175 um2), with ``in_*`` on the north edge, ``out_*`` on the
south edge and every other port on the west edge. This record compares the
macro arrangements that were carried through placement and global route at
6.25 ns. Every run had the scan flops, clock gates, 5% OCV and the 0.1875 ns
setup uncertainty in, timed every mode at the slow corner with the clock
latency expected before the tree (the specification's Release 5.0 section),
and was repeated at a fixed thread count.

The runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Arrangement
     - Command
   * - A
     - Staggered: release 4.0's face-to-face pairs, unrotated, with the
       overlap and forward pairs in a north-west column and the inverse and
       weight pairs in a south-east column
     - ``make v5_0-probe v5_0-timing-record V50_ARRANGEMENT=staggered
       THREADS=7``, with release 2.0's placement scripts
   * - B1
     - Turned: pairs turned through 90 degrees in full-height columns on the
       west and east edges, forward A, weight A, forward B in the west,
       inverse A, weight B, inverse B in the east, the overlap pair hung from
       the north edge in the middle; channels without fences
     - as A, ``V50=build/v5_0_turned V50_ARRANGEMENT=turned``
   * - B2
     - B1 with each turned channel fenced for its pair's wrappers
     - as B1, with release 5.0's placement and spare scripts
   * - B3
     - Turned, with each engine's two pairs side by side: forward A and B
       above weight A in the west, inverse A and B above weight B in the
       east
     - as B2, ``THREADS=8``

Macro places
------------

Every signal pin of the kit's SRAMs lies on one long edge, on Metal2, and
the supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are Metal4 strips
38.8 um long that run from that edge into the macro.

In A the pairs stand as in release 4.0. The upper macro is R0, so its pins
face down into the channel, and the lower one MX. Each channel opens at its
full width onto the logic. The west column (703 um wide, 1,250 um tall)
hangs from the north bar, and the east column (784 um wide, 1,685 um tall)
stands on the south bar. Their heights add up to more than the rows, so the
columns stand side by side over 570 um of height with 241 um of rows
between them.

In B the left macro of a pair is R90 and the right one R270, so both pin
edges face the vertical channel between them. R90 leaves the pins on
Metal2, which runs vertically, so each pin is now reached across a
vertical edge against its layer's direction and needs a via to a Metal3
stub. The Metal4 supply strips lie horizontal, along the Metal5 straps, so
the macro grid joins them to the Metal5 straps where they overlap and to
the TopMetal1 straps that cross them. A channel's nets leave over the inner
macro on Metal5, which is open above the macros, and through the channel's
two ends. The columns stand a halo (5.28 um) in from the core's west and
east edges and below the north bar's rows, so every halo lies inside the
core.

.. list-table:: B3, macro places (lower-left corner and orientation)
   :header-rows: 1

   * - Pair
     - Left macro
     - Right macro
     - x, um
     - y, um
   * - Forward A
     - ``u_fwd_bank_0``, R90
     - ``u_fwd_bank_1``, R270
     - 15.36 to 453.46
     - 1,666.98 to 2,369.81
   * - Forward B
     - ``u_fwd_bank_2``, R90
     - ``u_fwd_bank_3``, R270
     - 15.36 to 453.46
     - 922.32 to 1,625.15
   * - Weight A
     - ``u_wgt_bank_0``, R90
     - ``u_wgt_bank_1``, R270
     - 15.36 to 405.56
     - 94.50 to 878.98
   * - Inverse A
     - ``u_inv_bank_0``, R90
     - ``u_inv_bank_1``, R270
     - 1,305.26 to 1,743.36
     - 1,666.98 to 2,369.81
   * - Inverse B
     - ``u_inv_bank_2``, R90
     - ``u_inv_bank_3``, R270
     - 1,305.26 to 1,743.36
     - 922.32 to 1,625.15
   * - Weight B
     - ``u_wgt_bank_2``, R90
     - ``u_wgt_bank_3``, R270
     - 1,353.16 to 1,743.36
     - 94.50 to 878.98
   * - Overlap
     - ``u_ovl_0``, R90
     - ``u_ovl_1``, R270
     - 701.28 to 1,057.88
     - 1,814.40 to 2,410.88

The core runs from x 10.08 to 1,748.64 um, so the columns' outer halos end
at 10.08 and 1,748.64 um, on the core's edges. The central region between
the columns is 851.80 um wide.

Channels
--------

Each channel is sized, as in release 2.0, at 70% of the Metal3 and Metal5
tracks that its pair's nets would need across a horizontal mouth, and given
half as much again. A turned channel takes that figure as its width, so it
holds the same area for the wrappers. Its nets leave over the inner macro
on Metal5, at 2.063 tracks a micron once the straps are taken out.

.. list-table:: Channels, nets against 70% of their tracks
   :header-rows: 1

   * - Channel
     - Nets
     - A: height, tracks across the mouth, use
     - B3: width, Metal5 tracks over the inner macro, use of 70%
   * - Forward A, B; inverse A, B
     - 330
     - 162.54 um, 722, 65%
     - 164.16 um, 1,450, 33%
   * - Weight A, B
     - 308
     - 151.20 um, 671, 66%
     - 152.64 um, 1,618, 27%
   * - Overlap
     - 240
     - 117.18 um, 520, 66%
     - 119.04 um, 1,230, 28%

Global route and timing
-----------------------

Global route ran on Metal2 to Metal5 with the routing stage's capacity
adjustments (0.5, 0.3, 0.15 and 0.15), on the detailed-placed layout. WNS
and TNS are the timing record's, at the slow corner, with the placement's
estimated wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B1
     - B2
     - B3
   * - Overflow, tracks
     - 3,513
     - 102
     - 42
     - 9
   * - Worst 100 um square
     - 615 at (720, 1,152)
     - 69 at (200, 1,300)
     - not read
     - 5 at (252, 1,613)
   * - Wire length, global route
     - 5.644 m
     - not measured
     - not measured
     - 5.489 m
   * - func and capture WNS, TNS, failing endpoints
     - -0.489 ns, -4.886 ns, 47
     - -0.512 ns, -7.302 ns, 40
     - -2.149 ns, -237.598 ns, 783
     - -0.479 ns, -35.583 ns, 326
   * - mbist WNS, TNS
     - -0.489 ns, -4.886 ns
     - -0.618 ns, -8.537 ns
     - -2.769 ns, -250.418 ns
     - -0.734 ns, -37.651 ns
   * - shift WNS
     - +0.715 ns
     - +1.516 ns
     - +1.164 ns
     - +1.169 ns
   * - Global route WNS, TNS (func)
     - -0.019 ns, -0.041 ns
     - -0.183 ns, -1.240 ns
     - not read
     - -0.293 ns, -4.577 ns

.. list-table:: Worst slack by class of path in func at slow, and failing endpoints (ns)
   :header-rows: 1

   * - Class
     - A
     - B3
   * - SRAM DOUT into its read register
     - -0.176, 30
     - -0.441, 264
   * - Half cycle into a falling-edge launch register
     - -0.045, 1
     - -0.479, 39 (mbist -0.734, 43)
   * - Clock gate enable
     - +0.098
     - -0.198, 2
   * - Transforms' butterflies
     - -0.489, 13
     - -0.269, 20
   * - Weight unit's update
     - -0.063, 3
     - -0.045, 1
   * - Bus side
     - +0.419
     - +0.480
   * - Launch words into SRAM inputs
     - +0.910
     - +0.622
   * - Stream inputs, outputs
     - +0.479, +1.047
     - +0.272, +0.617

Ports against their budgets
  ``flow/v5_0/port_reach.tcl`` times every port's worst path in func at
  slow and measures the distance from the pin to the register at its other
  end. All budgets hold in both arrangements:

  .. list-table::
     :header-rows: 1

     * - Ports
       - Budget
       - A: slack, farthest register
       - B3: slack, farthest register
     * - Stream inputs
       - 2.9 ns
       - +0.479 ns, 366 um
       - +0.272 ns, 1,931 um (``out_ready``)
     * - Stream outputs
       - 3.3 ns
       - +1.047 ns, 594 um
       - +0.617 ns, 1,137 um (``in_ready``)
     * - Bus inputs
       - 11 ns
       - +5.901 ns, 225 um
       - +4.054 ns, 1,502 um
     * - Bus outputs
       - 11 ns
       - +7.200 ns, 342 um
       - +3.560 ns, 1,830 um

  In B3 the flow-control pins are far from their registers: ``out_ready``
  sits with the ``out_*`` pins on the south edge while the output stage
  lies beside the inverse pairs, and ``in_ready`` with the ``in_*`` pins on
  the north edge. The bus pins spread over the west edge, up to 1.8 mm from
  the bus slave. Each still keeps its budget.

What the runs show
------------------

A's columns leave a neck of 241 um of rows over 570 um of height, and every
net between the north and the south half passes through it. Global route
overflows there by 3,513 tracks, 615 of them in one 100 um square, on
Metal2 and Metal4 (``congestion_staggered.png``). Its timing at placement
is the best of the runs, since each channel opens onto the logic at its
full width, but release 2.0's record showed that a layout which overflows
this much at global route does not route in detail. Shrinking the
channels back to their sized heights would still leave 216 um of overlap.

B1 routes with 102 tracks of overflow, but without fences the placer drew
the SRAMs' read registers out of the channels toward their clients, so the
read data crossed up to 700 um (``u_wgt_bank_1.read_data[6]`` behind a
``sg13g2_buf_1`` with 0.148 pF). B2 fenced the channels and lost 2.1 ns: the
forward engine multiplexes the read data of pairs A and B
(``u_forward.pair_select`` into ``a_real`` and ``a_imag``), and B1 and B2
placed those pairs 1,600 um apart, at the two ends of the west column. B3
puts each engine's two pairs next to each other and both weight pairs at
the south end, across the core from each other, where the weight unit
lies between them. It routes with 9 tracks of overflow and the shortest
wire.

B3 goes on. Its failing paths at placement are of two kinds. The SRAM read
paths (264 endpoints, -0.441 ns worst) spend 5.58 ns from clock to DOUT
and then drive up to 0.18 pF of wire along the channel to the read
register through one buffer. The half-cycle paths into far launch words
(``u_mbist.bist_enable`` to ``u_inv_bank_1.bist_enable_launch``, 1.8 mm)
and the gate enables are placed against a 3.125 ns budget. Release 4.0's
record showed the same classes 0.4 to 0.5 ns short at placement and closed
after the tree and its repair, with the SRAM read paths closed by clocking
the SRAMs ahead of their read registers. The specification's Release 5.0
section sets that lead as the tree's target.

The final flow's placement of B3, with the columns a halo in from the
core's edges, the repeaters, the lead of 0.25 ns and the row-wide spare
cover, routes globally with 2 tracks of overflow and 5.466 m of wire, at
-0.255 ns and -1.180 ns of setup on the global routes (``make
v5_0-probe``). B3 then went on through the tree, global and detailed routing
(``make v5_0-route``): the router left no violation and, with 5.0's routing
script, no antenna fault, and the flow's extraction of the final flow's
routed layout reads +0.108 ns of setup at slow and +0.056 ns of hold at
fast in every mode.

Not checked here: detailed routing of A and of B1 and B2, and the wire
length of B1 and B2, whose probe had no wire-length report yet.

Expected latency before the tree
--------------------------------

The final layout's detailed placement (``make v5_0-timing-record`` and
``make v5_0-ideal-record``, B3 with the repeaters of the MBIST enable, the
SRAM lead of 0.25 ns and the spare cover of every row) timed two ways: with
ideal clocks and no latency, as release 4.0's synthesis and placement saw
them, and with the expected latency, as 5.0's stages see them; then the same
classes after the tree (the tree stage's database, estimated wires) and
routed (the flow's extraction), by the timing record's script at the slow
corner. The gate enables read +0.860 ns with ideal clocks, which the tree
takes down to +0.194 ns; with the expected latency placement reads
+0.262 ns, within 0.07 ns of the tree's figure, and repairs with the right
budget. The SRAM read paths read -0.601 ns on 599 endpoints without the
SRAMs' lead and -0.298 ns with it.

.. list-table:: Worst slack by class in func at slow (ns)
   :header-rows: 1

   * - Class
     - Placed, ideal clocks
     - Placed, expected latency
     - After the tree
     - Routed
   * - SRAM DOUT into its read register
     - -0.601
     - -0.298
     - +0.085
     - +0.150
   * - Half cycle into a falling-edge launch register
     - -0.040
     - +0.021
     - +0.195
     - +0.624
   * - Clock gate enable
     - +0.860
     - +0.262
     - +0.194
     - +0.725
   * - Transforms' butterflies
     - -0.331
     - -0.331
     - +0.273
     - +0.544
   * - Weight unit's update
     - +0.029
     - +0.029
     - +0.266
     - +0.548
   * - Mode func: WNS, TNS, failing endpoints
     - -0.601, -136.426, 599
     - -0.331, -11.356, 178
     - +0.085, 0, 0
     - +0.150, 0, 0

The butterflies and the weight unit read the same with either timing at
placement, since their registers take the registers' median latency both
ways, and close after the tree. The half-cycle paths into the launch
words gain 0.06 ns at placement, since their capture registers behind the
falling-edge gates now take those gates' later latency.

Pictures
--------

Placed units of A and B3 (``floorplan_5_0_staggered.png``,
``floorplan_5_0_turned.png``) and their congestion maps, overflow from
yellow (one track) to red (five or more) on black
(``congestion_staggered.png``, ``congestion_turned.png``), drawn by
``flow/picture_units.py`` and ``flow/congestion_map.py`` from the runs'
DEF and congestion reports.
