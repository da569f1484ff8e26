Cell area of release 1.0
========================

The routed layout of release 1.0 (commit debbc64, sign-off run 8) holds
58,148 standard cells of 963,889 um2, fill excluded and spares included. With
1,284,555 um2 of macros over 4,098,055 um2 of rows that is 54.87%
utilization. The specification's 54% allows at most 928,395 um2 of cells, so
the layout is 35,494 um2 (3.7%) over. One point of utilization is
40,981 um2 of cells. This record shows where the cell area comes from, stage
by stage, so that release 2.0 can plan its recovery on measured figures.

Every layout figure below was read by ``flow/report_area.tcl`` from the stage
databases that the scripts of release 1.0 build (``build/<stage>/xpic.odb``
for scan, place, stitch, dplace, cts, route, eco and final). The script runs
from the project's root like the stage scripts and only reads. You choose the
database with ``DATABASE`` (``DATABASE=build/cts/xpic.odb``, for example). It
sums the cells by kind of master and by origin, which it reads from the
instance name, counts the pins that each tie cell drives, and splits the
clock cells into leaves and inner cells. A leaf
is a ``clkbuf*`` or ``clock_*`` cell whose output drives register or macro
clock pins alone. Given a database that does not exist
(``DATABASE=build/missing/xpic.odb``), it stops with an error and a non-zero
exit status.

Synthesis
---------

The flat synthesis (``build/synth/results.rpt``) gives 43,785 cells of
1,976,196 um2. Without the 14 macros that is 43,771 cells of 691,641 um2:
7,157 flops of 350,724 um2, 2 clock gates of 62 um2, and 36,612 other cells
(logic, buffers, inverters and two tie cells) of 340,856 um2. Synthesis maps
every register onto a plain flop with reset. Scan flops first appear in the
scan stage. The layout's cell outlines make the same netlist 257 um2 larger
(691,898 um2), because ``sg13g2_a22oi_1`` is 10.849 um2 in the Liberty files
and 10.886 um2 in the LEF, and the netlist holds 6,790 of them.

The area by unit comes from the run that keeps the hierarchy
(``build/synth/cells_by_module.rpt``). Each unit's figure sums its own module
and the modules below it. This run's total is 695,301 um2 in 44,149 cells,
0.5% more than the flat run. The two transform engines are told apart by
their cell counts in ``build/synth/cells_by_unit.rpt``, and the fourteen SRAM
wrappers are grouped by macro type.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Of which flops (um2)
     - Share
   * - weight unit (``u_weight``)
     - 16,581
     - 231,460
     - 91,504
     - 33.3%
   * - forward transform (``u_forward``)
     - 6,743
     - 87,265
     - 28,880
     - 12.6%
   * - inverse transform (``u_inverse``)
     - 6,676
     - 86,580
     - 28,865
     - 12.5%
   * - transform bank wrappers (``u_fwd_bank_*``, ``u_inv_bank_*``, 8)
     - 3,583
     - 88,023
     - 69,368
     - 12.7%
   * - input stage (``u_input``)
     - 2,272
     - 51,231
     - 38,162
     - 7.4%
   * - weight bank wrappers (``u_wgt_bank_*``, 4)
     - 1,633
     - 40,734
     - 31,353
     - 5.9%
   * - output stage (``u_output``)
     - 1,587
     - 27,041
     - 15,725
     - 3.9%
   * - register file (``u_regs``)
     - 1,325
     - 20,339
     - 10,043
     - 2.9%
   * - overlap bank wrappers (``u_ovl_*``, 2)
     - 651
     - 16,059
     - 12,345
     - 2.3%
   * - MBIST controller (``u_mbist``)
     - 731
     - 14,039
     - 9,605
     - 2.0%
   * - TAP (``u_tap``)
     - 761
     - 13,537
     - 8,181
     - 1.9%
   * - top level
     - 1,117
     - 9,304
     - 0
     - 1.3%
   * - bus slave (``u_ahb``)
     - 319
     - 6,498
     - 4,605
     - 0.9%
   * - frame scheduler, core reset synchronizer, clock gate
     - 170
     - 3,191
     - 2,058
     - 0.5%
   * - total
     - 44,149
     - 695,301
     - 350,694
     - 100%

By kind, the hierarchical run holds 7,157 flops of 350,694 um2 (50.4%), 2
clock gates of 62 um2 and 36,990 other cells of 344,546 um2, among them 1,975
buffers of 17,411 um2 and 5,407 inverters of 29,769 um2.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Change (um2)
     - Main causes
   * - synthesis (layout outlines)
     - 43,771
     - 691,898
     -
     -
   * - scan
     - 43,772
     - 795,663
     - +103,765
     - 7,148 flops swapped to scan flops
   * - place
     - 58,441
     - 921,209
     - +125,546
     - tie cells per pin +57,371, timing-driven buffering +68,009
   * - stitch
     - 58,447
     - 921,347
     - +138
     - 3 lockup latches and their ties, 16 scan-output gates
   * - dplace
     - 54,542
     - 892,137
     - -29,210
     - shared tie cells -38,865, setup repair and resizing -16,780, repair of
       limits +13,616, spares +10,846, port buffers +1,972
   * - cts
     - 55,999
     - 946,487
     - +54,350
     - clock tree +52,730, hold buffers +2,094
   * - route
     - 58,148
     - 963,889
     - +17,402
     - long wires +11,618, fanout +4,802, hold +2,634, resizing -1,663
   * - eco, final
     - 58,148
     - 963,889
     - 0
     - the ECO round found nothing to repair

Scan swap
  The scan stage swapped 7,088 flops to ``sg13g2_sdfrbpq_1`` and 60 to
  ``sg13g2_sdfrbpq_2``, 14.5 um2 larger each, and kept the 9 TAP state and
  instruction flops plain. One ``sg13g2_and2_2`` gates ``scan_shift`` with
  ``test_mode``. Full scan needs the swap, which adds 15% to the
  synthesized netlist.

Placement
  Every tied pin got a tie cell of its own, 7,907 in all (57,386 um2), most
  of them on flop reset pins and 1,494 on macro pins. Timing-driven placement
  then buffered and resized the netlist, and still read a worst slack of
  -1.55 ns with ideal clocks after it. It added 9,168 ``rebuffer`` cells of
  75,236 um2 and removed or shrank netlist cells worth 7,227 um2, a net
  68,009 um2. The placer counts 66,610 um2::

    [INFO RSZ-0042] Inserted 70 tie sg13g2_tielo instances.
    [INFO RSZ-0042] Inserted 7837 tie sg13g2_tiehi instances.
    [INFO GPL-0107] Timing-driven: repair_design delta area: 68856.483 um^2 (+10.77%)
    [INFO GPL-0107] Timing-driven: repair_design delta area: -2246.227 um^2 (-0.32%)
    [INFO GPL-1013] Total timing-driven delta area: 66610.26 (+10.42%)

  The seven channel scan-enable buffers add 165 um2, and 211 scan flops were
  upsized to ``sg13g2_sdfrbpq_2`` (383 um2).

Stitching
  Stitching added the three lockup latches, each with a tie cell, and 16
  ``scan_out_gate`` cells in place of 16 netlist buffers.

Detailed placement
  Repair of slew, capacitance, fanout and long wires shared the flops' tie
  cells among up to eight neighbouring pins, which removed 5,355 of them
  (38,865 um2). It added 782 ``fanout``, 405 ``max_length`` and 278
  ``load_slew``, ``max_cap`` and ``wire`` buffers (13,616 um2). Setup repair
  then removed 4,474 buffers, inserted 1,526 and rebuilt logic into 1,103
  ``remap`` cells. With the resizing of both repairs, the other cells lost
  16,780 um2 net. Port buffering added 237 cells (1,972 um2) and the spares
  732 cells (10,846 um2)::

    [WARNING RSZ-0065] max wire length less than 1364u increases wire delays.
    [INFO RSZ-0037] Found 1241 long wires.
    [INFO RSZ-0038] Inserted 3320 buffers in 2771 nets.
    [INFO RSZ-0059] Removed 4474 buffers.
    [INFO RSZ-0040] Inserted 1526 buffers.
    [INFO RSZ-0051] Resized 14638 instances: 6681 up, 0 up match, 7957 down, 0 VT
    Spares: 732 cells fixed, 10846 um2, listed in build/dplace/spares.txt

Clock tree
  The tree builder added 1,127 ``clkbuf`` cells (46,608 um2), and the clock
  script 182 ``clock_*`` cells (6,122 um2): 8 branch heads, 6 split buffers
  and 168 falling-edge leaf inverters, which grew from ``sg13g2_inv_2`` to
  ``sg13g2_inv_16`` within the stage. Setup repair after the tree rebuilt
  logic into 1,846 more ``remap`` cells and was area-neutral within 500 um2.
  Hold repair added 157 cells (2,094 um2).

Global route
  Repair on the global routes added 1,198 ``max_length`` buffers
  (11,618 um2) for the 600 um bound, and 648 ``fanout`` buffers (4,802 um2).
  Hold repair added 297 ``hold`` cells (2,634 um2). Resizing took 1,663 um2
  off the other cells, and two antenna diodes add 11 um2::

    [WARNING RSZ-0065] max wire length less than 1374u increases wire delays.
    [INFO RSZ-0037] Found 942 long wires.
    [INFO RSZ-0039] Resized 667 instances.
    [INFO RSZ-0038] Inserted 1850 buffers in 1598 nets.
    [INFO RSZ-0032] Inserted 290 hold buffers.

Where the routed area is
------------------------

The route, eco and final databases read alike. By origin:

.. list-table::
   :header-rows: 1

   * - Origin
     - Cells
     - Area (um2)
     - Share
   * - netlist cells, scan flops and sizes included
     - 39,139
     - 761,480
     - 79.0%
   * - ``rebuffer*`` (timing-driven placement, setup repair)
     - 7,805
     - 58,685
     - 6.1%
   * - ``clkbuf*`` (tree builder)
     - 1,127
     - 46,608
     - 4.8%
   * - ``remap*`` (cones rebuilt by setup repair)
     - 2,949
     - 28,707
     - 3.0%
   * - tie cells per pin
     - 2,552
     - 18,521
     - 1.9%
   * - ``max_length*`` (600 um wire bound)
     - 1,517
     - 14,824
     - 1.5%
   * - ``spare_*``
     - 732
     - 10,846
     - 1.1%
   * - ``fanout*``
     - 1,251
     - 9,547
     - 1.0%
   * - ``clock_*`` (heads, splits, falling-edge inverters)
     - 182
     - 6,122
     - 0.6%
   * - ``hold*``
     - 454
     - 4,728
     - 0.5%
   * - ``input*``, ``output*``, ``port_*``
     - 237
     - 2,019
     - 0.2%
   * - ``load_slew*``, ``max_cap*``, ``wire*``
     - 175
     - 1,481
     - 0.2%
   * - scan logic, channel scan enables, antenna diodes
     - 28
     - 320
     - 0.0%
   * - total
     - 58,148
     - 963,889
     - 100%

By kind, the layout holds 7,209 scan flops (459,718 um2, the spares' 61
included), 9 other flops, 3 lockup latches, 2 clock gates, 2,735 tie cells
(19,850 um2), 8,755 buffers (104,598 um2), 8,693 inverters (67,038 um2), 166
delay cells (2,625 um2), 2 antenna diodes and 30,574 cells of other logic
(309,457 um2). Next to the scan netlist the netlist's own cells and the
``remap`` cells have shed 5,451 um2 in all. Placement and setup repair
removed 1,589 of the synthesis buffers (14,283 um2) in favour of their own
trees, the rebuilt and resized logic grew by about 7,000 um2, and the flops
by 1,809 um2.

Clock tree leaves
  The leaves are 939 cells of 37,461 um2, mostly x16 cells driving about
  eight flop clock pins each. The inner cells are 370, of 15,267 um2, of which
  315 are ``sg13g2_buf_16``. From ``flow/report_area.tcl`` on the final
  database::

    Clock tree leaves               cells          um2
      sg13g2_buf_16                   503        22816
      sg13g2_inv_16                   402        13858
      sg13g2_buf_8                     33          778
      sg13g2_buf_2                      1            9
      939 leaves drive 7263 clock pins, 7.7 each

  The script's cluster size of eight sets the number of leaves. The tree
  builder chose their size for a slew of about 92 ps at the registers. The
  central branch shows the pattern::

    [INFO CTS-0010]  Clock net "clock_central" has 4627 sinks.
    [INFO CTS-0018]     Created 411 clock buffers.
    [INFO CTS-0016]     Fanout distribution for the current clock = 1:1, 6:2, 7:18, 8:561..
    [INFO CTS-0100]  Leaf buffers 325

  A ``sg13g2_buf_16`` is 45.4 um2 and a ``sg13g2_buf_4`` 14.5 um2. At the
  size of a ``sg13g2_buf_4``, the 939 leaves would take about 13,600 um2,
  some 23,800 um2 less. Their slew and the tree's insertion delay at that
  size were not checked.

Tie cells
  Of the 2,552 tie cells per pin, 1,494 (10,843 um2) each drive a single
  macro pin: the bit masks ``A_BM``, ``B_BM``, ``A_BIST_BM`` and
  ``B_BIST_BM`` and the delay pins ``A_DLY`` and ``B_DLY`` of the 14 macros.
  Repair shared the flops' tie cells but left every macro pin its own. Most
  of the others hold high the reset pins of the 6,334 flops that have no
  reset in the RTL, mostly eight pins to a cell. Sixteen tie-low cells have
  driven nothing since stitching replaced the scan-output buffers that they
  fed. The counts below cover every tie cell, the 183 of the spares and
  lockup latches included::

    Tie cells by pins driven
      none         16
      1          1664
      2           128
      3            37
      4            22
      5            12
      6            10
      7            15
      8           831
      over 8        0
      1494 tie cells drive macro pins only, 1494 of them a single pin

Placement buffering
  The 7,805 ``rebuffer`` cells are mostly ``sg13g2_buf_1`` (3,107) and
  ``sg13g2_inv_1`` (2,335), and hang below 3,448 drivers. Only two buffer
  trees are large. The scan enable, ``scan_shift`` to 7,148 scan-enable pins,
  has 1,486 buffers and inverters of 10,186 um2, of every origin. The core
  reset behind the test-mode multiplexer (``_01029_``, 756 reset pins) has
  211 (1,678 um2). No other driver has more than 53 buffers and inverters
  below it.

Long wires
  The 1,517 ``max_length`` buffers (14,824 um2) sit on 1,034 nets, at most
  six on one. The bound of 600 um came from the first sign-off run, where a
  750 um net that case analysis holds constant missed its slew (run record
  First sign-off). Repair warns that any bound below 1,364 um (1,374 um at
  global route) increases wire delays.

Scan flop sizes
  The layout has 6,152 ``sg13g2_sdfrbpq_1`` (390,677 um2) and 1,057
  ``sg13g2_sdfrbpq_2`` (69,042 um2), against 7,088 and 60 after the swap. The
  x2 flop is 65.3 um2 against 63.5 um2, so the 997 upsized flops cost only
  1,809 um2.

Spares, hold and ports
  The 61 spare clusters take 10,846 um2, 0.26 points of utilization. Hold
  buffers take 4,728 um2 (0.49% of the cell area) and port buffers 2,019 um2.

What was not measured
---------------------

No recovery was tried. No stage was run again with smaller clock leaves,
shared macro ties, another wire bound or a lower setup aim, so the savings
above are arithmetic and their cost in timing, slew and insertion delay is
unknown. The layout's area was not split by unit, because the repair cells
carry no unit in their names. Resizing of the netlist's cells was not
separated from their removal, except in the net figures above. Two counts
differ slightly from the logs and were not traced. The database has 5,355
fewer tie cells after detailed placement where repair reports 5,358 removed,
and 297 more ``hold`` cells after global routing where hold repair reports
290. The hierarchical synthesis run does not name which wrapper module is
which bank, so the wrappers are given by macro type.
