Release 2.0 area recovery
=========================

Release 1.0 ended at 963,889 um2 of cells, 54.87% of the rows against the
specification's 54% (run record Cell area of release 1.0). Release 2.0 lays
the block out again in the same outline and recovers the area at its causes.
Each measure was first judged on trial layouts, in scratch copies of the
scripts on the 1.0 netlist, through global and detailed routing with the
flow's extraction of the routed layout. The measures that held were then
written into ``flow/v2_0`` and built from the 2.0 netlist by ``make
v2_0-views``. The trial scripts are not kept; the measures that they judged
are the stages in ``flow/v2_0``, and the table gives their figures.

Trials
------

Slack is the flow's extraction of the routed layout at slow in func, hold at
fast. Cell area is read from the routed database's cell outlines, as the
sign-off reads it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the row before
     - Cell area (um2)
     - Setup (ns)
     - Hold (ns)
   * - 1.0
     - release 1.0's scripts
     - 963,889
     - +0.235
     - +0.061
   * - A
     - shared macro ties, a cell list for the tree, slack given to area,
       a power-recovery pass, no wire bound at global route
     - 952,943
     - +0.322
     - +0.046
   * - B
     - shared ties kept from repair, tree aimed at 0.3 ns clock slew
     - 928,252
     - +0.330
     - +0.022
   * - C
     - clock leaves sized down, tree aimed at 0.2 ns
     - 901,664
     - +0.300
     - +0.065
   * - D
     - C without slack given to area
     - 906,257
     - +0.633
     - +0.060
   * - E
     - C with the 600 um wire bound at global route
     - 915,608
     - +0.221
     - +0.065

In trial A the macro pins' shared tie cells came apart again at detailed
placement, where repair split them back into 1,494 ties of one pin each,
and the tree builder's cell list was not followed: the trunk's build sized
the tree below it to ``sg13g2_buf_16`` and ``sg13g2_inv_16`` again, 1,415
cells of them. The power-recovery pass changed no cell, read on a copy of
the tree's database before and after (896,061 um2 both times). In trial B
the shared ties stay, because they are marked dont_touch once wired.

The leaves of the tree were the largest item. After the trunk is built,
978 leaves drive only register or macro clock pins; at size 4, 942 of them
keep the slew at their registers under 0.15 ns at slow, 34 need size 8 and
2 size 16. Trial C took 22,000 um2 of clock cells out against B (clock tree
24,678 um2 against 46,728 um2) and met setup and hold as before. Before the
leaves were sized, the placement estimate after the tree read::

    func_slow  setup -0.110  hold +0.136   (release 1.0)
    func_slow  setup -0.165  hold +0.017   (trial C, before repair)
    core_clk   latency 1.47 to 2.10 ns, skew 0.63 ns (trial C, estimate)

and repair after the tree closed both, as in 1.0.

Giving slack beyond the target to area (trial D against C) saved 4,600 um2
and cost 0.33 ns of setup slack. The flow's extraction of a long wire has
read up to 0.31 ns optimistic before (run record Extraction against the
sign-off's), so release 2.0 keeps the slack. The wire bound at global route
(trial E against C) cost 13,900 um2 and 0.08 ns of setup, for 1,211
buffers, so 2.0 repairs the global routes without it and keeps the bound at
detailed placement.

Release 2.0 on its own netlist
------------------------------

The first build of the 2.0 scripts ran release 1.0's floorplan script on
the 2.0 netlist, whose scan netlist is 4,214 um2 larger. The script derives
the core from the netlist's area, so the die came out 5.76 um wider, and the
sign-off's frozen check failed::

    FAIL  frozen  2 of 4 items passed
      fail outline: 2 changes: core (was 10.08 49.14 2451.84 1727.46, is 10.08 49.14 2457.6 1727.46), die (was 0.0 0.0 2461.92 1772.82, is 0.0 0.0 2467.68 1772.82)
      fail pins: 194 changes: ahb_haddr[0] (was Metal4 1112.06 0.0 1112.26 0.72, is Metal4 1114.94 0.0 1115.14 0.72) ...

The 2.0 floorplan now takes 1.0's core as it stands. The same run failed the
antenna check on one input port's net::

    FAIL  antenna  0 of 1 items passed
      fail nets: 1 nets break an antenna rule: in_h_q[10] on Metal5 at input20194/A (ratio 810.61, at most 200.00)

Release 1.0 repaired the antennas on the global routes and again only in an
ECO round that changed cells. The ECO of 2.0 found nothing to repair, so
the routing stage of 2.0 repairs antennas once more after detailed routing,
with diodes in the place of fill, and routes the changed nets again.

With both fixes the 2.0 layout holds 912,455 um2 of cells. A last trial on
the 2.0 netlist left placement and detailed placement with their 1.0 tool
settings, which repair nets that switching neighbours could disturb: it
gave 921,623 um2 at the same slack (setup +0.608 ns against +0.615 ns, hold
+0.069 ns against +0.060 ns), so 2.0 keeps the later stages' settings there
too.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 (um2)
     - 2.0 (um2)
   * - clock tree cells (``clkbuf*``, ``clock_*``)
     - 52,730
     - 26,568
   * - tie cells, the spares' own included
     - 19,850
     - 10,240
   * - wire-bound buffers (``max_length*``)
     - 14,824
     - 3,139
   * - hold buffers (``hold*``)
     - 4,728
     - 4,576
   * - spares
     - 10,846
     - 12,773
   * - all cells
     - 963,889
     - 912,455

The figures of both columns were read by ``flow/report_area.tcl`` from the
final databases.

DRC with the kit's extra rules
------------------------------

The release sign-off leaves the kit's extra rules out of a block of over
10,000 cells. ``signoff run signoff/xpic_2_0_extra_rules.toml --only drc
--out build/signoff/v2_0_drc_extra -j 4`` ran them once on the 2.0 GDS of
the layout above, in 83 minutes::

    PASS  drc          3 of 3 items passed, 4972 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
        note: density was not checked
      deck: ran 862 KLayout rules

No rule gave a marker. Density was not checked, and the block has no metal
fill.

Not checked here: the trials were single runs at one seed and eight threads,
and their figures carry the spread of placement. No trial changed the
synthesis or the RTL.
