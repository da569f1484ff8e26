Release 1.1 ECO
===============

Release 1.1 resets ``CHAN_CFG.freeze`` to 1 and carries version 2 in the
IDCODE, as a metal-only ECO on the final database of release 1.0 (the
specification, Release 1.1 ECO). ``make v1_1-views`` patched copies of the
sources, synthesized them, ran ``flow/eco_1_1.tcl`` on ``build/final/xpic.odb``
and wrote the 1.1 views under ``build/v1_1/``. Sign-off run 11 judged the
result with ``signoff run signoff/xpic_1_1.toml -j 8 --record`` at commit
3f0dd82, whose build inputs equal those of 2377d7f.

Changes on the database
-----------------------

The ECO stage found the cells from the changed flops' pins. Seven
``chan_freeze`` flops had their D pin driven through an ``sg13g2_inv_1`` that
fed only D, and that inverter moved behind Q. Channel 4's flop was driven by
an ``sg13g2_a21o_1``, so it took two spare inverters. IDCODE bit 28's capture
gate had its ``select_idcode`` pin moved to a spare tie-low net, and bit 29
took three spares. The log::

    ECO: took spare_core_7_inv_0, 163.7 um from the pins that it serves
    ECO: took spare_core_6_inv_1, 148.9 um from the pins that it serves
    ECO: took spare_core_2_nand_0, 54.4 um from the pins that it serves
    ECO: took spare_core_2_nand_1, 40.1 um from the pins that it serves
    ECO: took spare_core_2_inv_0, 32.9 um from the pins that it serves
    ECO: 34 nets to route again

The 34 nets are the eight ``u_regs.chan_freeze[c]`` nets, the nets on the
flops' D pins and on the moved inverters (``_35939_`` to ``_35954_`` but
``_35947_``), the new nets ``eco_freeze_4``,
``eco_freeze_4_next``, ``eco_idcode_capture_n``, ``eco_idcode_29_value`` and
``eco_idcode_29_value_n``, the capture, select and value nets of bits 28 and
29 (``_34181_``, ``_34193_``, ``_34351_``), and the tie-low nets of clusters
2, 6 and 7. They were routed again on Metal2 and Metal3 with the router's
antenna cure by metal alone; it ended with 0 violations and 0 antenna
violations. The router also moved one neighbour (``_11441_``) on Metal1 to
Metal3, so the sign-off counts 35 nets routed again. 727 spares stay in the
1.1 spare list.

Frozen layers
-------------

The first frozen check froze Via3 and every layer above it, and failed::

    FAIL  frozen       13 of 15 items passed
        fail layer/Via3: 6 changes: _34181_ (Via3_XY gone from 1276.8 116.76),
          u_regs.chan_freeze[0] (Via3_XY gone from 1387.68 330.12), ... and 1 more
        fail layer/Metal4: 6 changes: ...

Six touched nets had run partly on Metal4 in release 1.0, and their old wires
go with them. Keeping those segments would need the old wire cut at each moved
pin instead of a new route, which the stage does not do. The configuration
therefore freezes Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, and
the ECO changes Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4. A run with
every layer frozen gave the changes per layer: Metal1 24, Via1 24, Metal2 35,
Via2 31, Metal3 31, Via3 6 and Metal4 6, the last two only removals.

Touched paths
-------------

Worst slack through the changed pins, from the flow's extraction of each
layout (the ECO stage's log). Func, capture and mbist read alike; shift
setup has 40 ns and is left out.

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup at slow, 1.0 / 1.1 (ns)
     - Hold at fast, 1.0 / 1.1 (ns)
     - Hold at fast in shift, 1.0 / 1.1 (ns)
   * - ``chan_freeze`` D, seven channels
     - 2.066 / 2.098
     - 0.266 / 0.262
     - 0.266 / 0.262
   * - ``chan_freeze[4]`` D
     - 2.092 / 1.733
     - 0.266 / 0.444
     - 0.266 / 0.444
   * - ``chan_freeze`` Q, seven channels
     - 3.991 / 3.917
     - 0.150 / 0.128
     - 0.150 / 0.128
   * - ``chan_freeze[4]`` Q
     - 4.213 / 3.928
     - 0.135 / 0.211
     - 0.135 / 0.211
   * - ``data_shift[28]`` D
     - 6.102 / 6.102
     - 0.255 / 0.255
     - 0.255 / 0.255
   * - ``data_shift[29]`` D
     - 6.219 / 6.025
     - 0.241 / 0.241
     - 0.241 / 0.241

Sign-off run 11
---------------

::

    PASS  frozen       13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        72 of 72 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          12 of 12 items passed
    PASS  goals        8 of 8 items passed
        note: nets_rerouted = 35, with no bound
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=9.6389e+05 power_mw=116.79 setup_slack_ns=0.38735 hold_slack_ns=0.077976 ...
    SIGNOFF PASS xpic_1_1: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 8)
     - Release 1.1 (run 11)
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - Nets routed again
     - 
     - 35
   * - Setup at slow, func / shift
     - +0.387 / +1.050 ns
     - +0.387 / +1.051 ns
   * - Hold at fast / slow
     - +0.078 / +0.276 ns
     - +0.078 / +0.275 ns
   * - Power, static IR drop
     - 116.8 mW, 0.41%
     - 116.8 mW, 0.41% (4.90 mV)
   * - Coverage, lines / branches
     - 99.18% / 97.48%
     - 99.32% / 98.92%
   * - Mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

The worst paths of the block lie outside the ECO's cones, so the block's
slack figures did not move. The coverage of 1.1 counts the patched bench,
with tests ``tap_walk`` and ``freeze``.

Checks of the project
---------------------

* ``make v1_1-equivalence``: the 1.1 final netlist equals the patched RTL
  (the equivalence tool exits with 0, 4,124 compare points, none undecided,
  14 s). ``make v1_1-equivalence-bad`` wires bit 29's second spare NAND2 to
  take both inputs from the first, the review's case R5-1, in a copy of the
  netlist: the proof fails (exit 1) at ``tap_tdo`` and
  ``u_tap.data_shift[29]``.
* ``make v1_1-netsim``: scan shift through all 16 chains ("every latency
  equals the flop count, four flushes intact"), reset with no control output
  unknown from 375 ns, MBIST through the TAP (14 macros, 0 and 2 faults
  expected and found), and the scan write-then-read of 14 macros passed, and
  each failed on its broken netlist.
* ``make v1_1-sdf-sim``: shift, MBIST, reset and scan write-then-read at
  slow and fast passed with no timing check fired after the reset release
  outside the asynchronous captures, and each broken delay set failed. The
  timed reset and scan write-then-read runs are new with this release; the
  reset bench first read the ID register as 0 with delays, because it
  sampled the bus 1 ns after the edge, before the slave's outputs had
  settled, and now samples at 6 ns in a timed run. Both runs pass on the 1.0
  netlist too.
* ``make v1_1-backend-checks``: clock insertion 1.909 ns and skew 0.306 ns on
  ``core_clk``, hold buffers 0.49%, utilization 54.87% and scan enable
  4.637 ns, each equal to release 1.0.

The new tests on release 1.0
----------------------------

The 1.1 bench fails on release 1.0. On the 1.0 RTL, with the bench built by
hand with the sign-off's simulator options, three of twelve runs failed::

    registers: CHAN_CFG[0]: read 0x00000004 ..., expected 0x00000104
    freeze: 2046 of 2048 weights changed while every channel was frozen
    tap: IDCODE after TRST is 0x10000001
    tap_walk: IDCODE register shifted 0xa510000001, expected 0x20000001

On the 1.0 synthesized and final netlists, ``signoff run signoff/xpic_1_1.toml
--only gatesim -D release=.`` gave::

    FAIL  gatesim      18 of 24 items passed
        fail final/test=resets,seed=7: fails from seed1, seed2, seed3, ones: BENCH FAIL,
          after: [9536] resets: access pending at the reset ended with ERROR
        fail final/test=registers,regmap,freeze,seed=13: ... ERROR [475] registers: CHAN_CFG[0]:
          read 0x00000004 at 0x0020, expected 0x00000104 under mask 0x0000010f
        fail final/test=tap,tap_walk,trst: ... ERROR [624] tap: IDCODE after TRST is 0x10000001
        (and the same three runs on the synthesized netlist)

DRC with the kit's extra rules
------------------------------

The release sign-off leaves the kit's extra rules out of a block of over
10,000 cells. ``signoff/xpic_1_1_extra_rules.toml`` names the same 1.1 GDS
without that setting, and ``signoff run signoff/xpic_1_1_extra_rules.toml
--only drc -j 4 --out build/signoff/v1_1_drc_extra`` ran the deck once, on
the GDS that sign-off run 11 judged, in 77 minutes::

    PASS  drc          3 of 3 items passed, 4607 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, ... (the kit's)
        note: density was not checked
    deck: ran 862 KLayout rules; markers in build/signoff/v1_1_drc_extra/drc

The release run ran 590 rules, so the extra rules added 272, and none of the
862 left a marker. Density was not checked, since the block has no metal
fill, and the SRAMs are black boxes.

Not run
-------

The power and IR run over MBIST (``make signoff-mbist``) was not repeated on
1.1, since the ECO changes 35 nets of a block of 58,148 cells and the
workload's figures equal those of 1.0. No pattern set exists for either
release. The top-level testbench, the new tests among them, ran on the 1.1
netlists without delays (gatesim), not with the layout's delays.

The ECO stage encodes the patch that it applies: it finds the cells from the
changed flops' pins and checks their masters, but it does not read the
patched synthesis's netlist. The synthesis of the patched RTL gave the list
of changed registers and serves as the sign-off's equiv reference, and the
equivalence proofs tie the result to the patched RTL.
