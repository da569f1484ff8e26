Placed-design checks of release 5.0 in CI
=========================================

Up to commit d2bd1c7, CI ran release 1.0's placed-design check
(``flow/check_placed.tcl``) and its constraint check
(``flow/check_constraints.tcl``) on 1.0's stitched layout, and a placement
broken on purpose that the placed check had to fail. When releases 1.0 to
3.0 left the build (commit a738d65), both left CI with them. From then on
nothing in CI held a placed layout to the floorplan and scan targets.

Release 1.0's check on 5.0's layout
-----------------------------------

Run on 5.0's stitched layout in the working build, release 1.0's placed
check passed utilization, legality, keep-outs, placement, routing layers,
supplies and chains, and failed two items:

.. code-block:: text

   FAIL macro_arrangement   38 faults: R90 and R270 macros where 1.0 has R0 and MX,
                            macros off the core edges and out of 1.0's column order
   FAIL pins                249 faults, the ten shown all ahb_haddr bits "not at the
                            south edge of the central region"
   checks: 7 passed, 2 failed

Both items describe 1.0's landscape floorplan, and its utilization band
(51.5% to 54%) is 1.0's. The constraint check failed in func alone:

.. code-block:: text

   Warning: There are 134 unclocked register/latch pins.
     u_fwd_bank_0.bist_address_launch[0]$_DFF_P_/CLK ...
   CHECK timing_setup_func: ... (1380 found)

The 134 clock pins are those of the MBIST launch words of the 14 SRAM
wrappers. Each wrapper clocks them through a clock gate
(``u_bist_launch_gate``, ``sg13g2_slgcp_1``) whose enable func holds at 0,
so the timer propagates a constant 0 to the gate's output. The 1,379
unconstrained endpoints are the D and SCD pins of those registers, the SRAMs'
BIST inputs, and the scan inputs and expect registers whose only startpoints
are those registers. Release 1.0 had no such gates, so the check had never
met them. Shift, capture and mbist passed.

The change
----------

* ``flow/v5_0/check_placed.tcl`` is release 1.0's check with three items
  rewritten for 5.0:

  - utilization: cells and macros without fill over the rows' span, as the
    final layout's utilization check counts them. The final layout must hold
    53% to 54%. 5.0's final layout holds 53.48% (sign-off run 27's own
    checks) and its stitched layout 52.79%, so it grows by 0.69 points after
    stitching; the stitched layout must hold 52.3% to 53.3%.
  - macro arrangement: each of the seven pairs turned, its two macros at one
    height, one R90 and one R270, each with the mean of its signal pins on
    the channel side of its centre; forward A, forward B and weight A from
    north to south a halo (5.28 um) in from the west core edge; inverse A,
    inverse B and weight B the same from the east edge; the overlap pair
    within a site of the core's middle; no macro in the rows that the grid's
    bars take (24 um and two rows at the north edge, 30 um and two rows at the
    south edge).
  - pins: ``in_*`` on the north edge between the overlap macros, ``out_*`` on
    the south edge between the two columns, the rest on the west edge between
    the bars' rows, each group in release 1.0's order, every port in one
    group, ``core_clk`` within 5 um of the middle of the west span, all on
    Metal5 or below.

  The routing-layer item now also requires Metal2 as the lowest layer, and
  the chain item counts the lockup latches. Legality, keep-outs, placement,
  supplies and chains are 1.0's.
* ``flow/check_constraints.tcl`` counts a register apart when its clock comes
  from a clock-gating cell whose GATE and SCE inputs the mode holds at 0, and
  an endpoint apart when its own register is such, or every startpoint of its
  fan-in is the output of one. It prints both counts. Any other unclocked
  register fails, including one whose clock pin is held constant without a
  gate.
* ``make v5_0-placed-checks`` runs the constraint check in every mode and the
  placed check on the stitched layout, in the work folder with the current
  constraints. ``make v5_0-placed-checks-bad`` runs both on broken inputs and
  requires each item to fail and the placed check to name each chain fault.
  CI's flow target runs both.

No stage's input changed: in the working build, ``make
build/v5_0/stitch/xpic.odb`` after the change rebuilt nothing.

Runs 41 and 43: CI on a clean clone
-----------------------------------

A clean clone of commit 221bade ran ``.ci/run`` with an empty HOME and build
folder (run 41). It passed in 364 s; the equivalence proof of the stitched
netlist proved 4,346 compare points and the early sign-off passed lock,
exceptions, constrained and sdc, as before. Its broken placement had one
chain fault, a lockup latch taken out. Commit dd4bdc3 added three more (a
rising-edge flop moved ahead of a falling-edge one, a chain ten flops short,
a scan input cut), and a
clean clone of it ran ``.ci/run`` again (run 43) and passed in 320 s, with
the same proof and early sign-off and the results below.
The placed checks on the stitched layout:

.. code-block:: text

   Idle in func behind clock gates held shut: 134 register clock pins, 1379 endpoints fed only by them
   PASS timing_setup_func             (sdc_names and timing_setup PASS in func, shift, capture, mbist;
                                       0 idle pins in shift, capture and mbist)
   CHECK utilization: 52.79% of the rows' span, final layout 53% to 54%, accepted 52.3% to 53.3% here
   PASS utilization
   PASS macro_arrangement
   PASS macro_legality
   PASS keep_outs
   PASS cells_placed
   PASS pins
   PASS routing_layers
   PASS supplies
   CHECK scan_chains: 16 chains of 446 to 447 flops, within 2%, falling edges first, 7 lockups at clock changes
   PASS scan_chains
   checks: 9 passed, 0 failed

The broken placement (``tests/cases/v5_0_bad_placement.tcl``) has one fault
for each item, and every item failed:

.. code-block:: text

   Broke: removed 32 row segments above y = 2373.84 um
   Broke: turned u_inv_bank_3.u_sram to R90
   Broke: left u_ovl_1.u_sram PLACED
   Broke: moved _34984_ 3 um west of u_wgt_bank_2.u_sram
   Broke: moved out_valid to the west edge
   Broke: set the top routing layer to TopMetal1
   Broke: disconnected VDD of u_ahb.ahb_hrdata\[0\]$_DFFE_PN0P_
   Broke: took scan_lockup_5_356 out of its chain
   Broke: swapped u_wgt_bank_1.data_launch\[53\]$_DFF_P_ and u_weight.candidate_real\[24\]$_DFF_P_ in chain 0
   Broke: chain 1 skips u_weight.weight_real\[8\]\[2\]$_DFF_P_ and the nine flops behind it
   Broke: disconnected scan_in[15]
     out of range                                   FAIL utilization (53.65%)
     u_inv_bank_2.u_sram and u_inv_bank_3.u_sram are R90/R90, not one R90 and one R270
     u_inv_bank_3.u_sram faces its pins away from its channel
                                                    FAIL macro_arrangement
     u_ovl_1.u_sram is PLACED                       FAIL macro_legality
     1 cells inside                                 FAIL keep_outs
     check_placement: DPL-0033                      FAIL cells_placed
     out_valid is not on the south edge in the central region
                                                    FAIL pins
     the top layer is TopMetal1                     FAIL routing_layers
     u_ahb.ahb_hrdata\[0\]$_DFFE_PN0P_/VDD
     the VDD grid is broken
     the VSS grid is broken                         FAIL supplies
     chain 0 has falling-edge flop u_wgt_bank_1.data_launch\[53\]$_DFF_P_ behind a rising-edge one
     chain 5 changes from core_clk/rise to fabric_clk/rise without a lockup
     chain 15 has no scan_in
     456 scan flops are on no chain
     15 chains
     lengths 2.2% apart                             FAIL scan_chains
   checks: 0 passed, 9 failed
   check_placed failed each of its 9 items on the broken placement, and named each chain fault, as it must

The 456 flops on no chain are chain 15's 446 and the ten that chain 1
skips. The placement item has no fault of its own: it fails on the cell moved into
the halo, where no row lies, and on the cells of the removed rows. The broken
grids are the moved cell's: the power-grid check names ``_34984_`` cut off
from VSS (a run on the broken copy in the working build).

The broken constraints are a copy of the work folder's with the stream
outputs' output delays left out of ``ports.sdc``, and two lines added to
``func.sdc``: a false path to a pin that does not exist, and a case value of
0 on the clock pin of ``u_ahb.ahb_hrdata[0]``:

.. code-block:: text

   [WARNING STA-0363] pin 'u_no_such_unit.q_reg/D' not found.
   FAIL sdc_names_func
     unclocked: u_ahb.ahb_hrdata[0]$_DFFE_PN0P_/CLK
   FAIL timing_setup_func       (59 found, 58 unconstrained endpoints named)
   check_constraints failed on the broken constraints, as it must

The constraint check had not been shown failing before this run.

Run 42: the sign-off's sdc check tried again
--------------------------------------------

The sign-off command is still signoff 1.6d. In the clone of run 41, with
``constraints/ports.sdc`` and ``constraints/v4_0/resets.sdc`` replaced by
the copies as built (which give ``fabric_rst_n`` no input delay), ``signoff
run signoff/xpic_5_0.toml --early`` on the stitched DEF gave sdc PASS, 40 of
40 items, in 82 s, and the constrained check's note again named
``fabric_rst_n`` as "timed by set_max_delay alone, with no port budget", as
in run 33. The clone's constraints were restored after the run. The 'tool:'
item stays open and ``make v5_0-reset-release-bad`` stands in for it.

Open and known
--------------

* The utilization band rests on one layout's growth after stitching (0.69
  points). A later netlist that grows more could pass at stitching and miss
  at the final layout, where the final utilization check still holds 53% to
  54%.
* The pin order that the check requires is written out in the check, as the
  floorplan script writes it. Both come from release 1.0's order; the outline
  check of the final layout in ``make signoff`` compares the order with
  release 4.0's pins, outside CI.
* The check does not measure the core's aspect ratio or the die area. The
  floorplan stage requires both and stops otherwise, and the outline check of
  the final layout measures them, outside CI.
* The constraint check accepts an unclocked register behind any clock gate
  that the mode holds shut. In func that is 134 clock pins; the same
  registers are clocked and timed in mbist, where the check counts none
  apart. A register that a mode stops by mistake behind a gate would pass it.
* The broken constraints are tried in func only.
