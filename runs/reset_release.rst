Release of fabric_rst_n timed against fabric_clk
================================================

``fabric_rst_n`` is the bus's HRESETn. It clears 43 ``fabric_clk`` registers
of the bus slave straight from the port: the response state,
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, the request, and the
core-alive, acknowledge and interrupt synchronizers. The slave works only if
all of them leave reset on the same ``fabric_clk`` edge, that is, if the
release meets their recovery and removal times. Up to commit d2bd1c7 every
mode bounded ``fabric_rst_n`` as an asynchronous reset, with a max delay of
one core period and a hold false path, and gave it no input delay. So no mode
checked the removal of its release, and its recovery was timed against a
bound that did not count from ``fabric_clk``. The hand-off constraints passed
the same exceptions on.

Fix
---

* ``constraints/ports.sdc`` gives ``fabric_rst_n`` the bus input budget, a
  maximum of 11 ns and a minimum of 0 against ``fabric_clk``, counted from the
  clock's mean arrival, beside the other bus inputs.
* ``constraints/resets.sdc`` and ``constraints/v4_0/resets.sdc`` keep the
  asynchronous bound and the hold false path for ``core_rst_n`` and
  ``tap_trst_n`` alone. The path of ``fabric_rst_n`` into the core domain's
  reset synchronizer keeps a bound of its own, 11 ns plus one core period
  (17.25 ns at 6.25 ns), since its arrival now counts from the fabric's edge,
  and no hold check.
* The crossing entry of ``fabric_rst_n`` in the sign-off configurations of 4.0
  and 5.0 now says that its input delay times the release.
* The layouts of 4.0 and 5.0 were not changed. Synthesis and the layout stages
  up to the repair rounds read the constraints as the layouts were built
  (``constraints/v4_0/as_built``), and the final stage, the views, the own
  checks and the sign-off read the mended ones.
* ``flow/check_reset_release.tcl`` checks, in func and mbist at the slow
  corner, that every ``fabric_clk`` register that ``fabric_rst_n`` clears has a
  recovery and a removal check whose path starts at ``fabric_clk``, and that
  both are met. ``make v5_0-reset-release v5_0-reset-release-bad`` and the 4.0
  pair run it on the final layout with the mended constraints and with the
  constraints as built, where it must fail.

The sign-off's sdc check before and after
-----------------------------------------

The locked limits now carry a port entry for ``fabric_rst_n`` in func and
mbist with an input delay of 0 to 11 ns. With those limits, the sign-off's sdc
check was run on the constraints of d2bd1c7 (run 33, in a clone of d2bd1c7
with the limits copied in, on release 5.0's layout rebuilt there) and on the
mended ones (run 34). It passed both times:

.. list-table::
   :header-rows: 1

   * - Run
     - Constraints
     - sdc
     - Note of the constrained check
   * - 33, ``--only sdc``, final layout
     - d2bd1c7
     - PASS, 40 of 40 items, 531 s
     - (not run)
   * - 33, ``--early`` on the stitched DEF
     - d2bd1c7
     - PASS, 40 of 40 items
     - timed by set_max_delay alone, with no port budget: core_rst_n,
       fabric_rst_n, scan_enable, tap_trst_n
   * - 34, ``--only slack,sdc,constrained,exceptions``, final layout
     - mended
     - PASS, 40 of 40 items
     - timed by set_max_delay alone, with no port budget: core_rst_n,
       scan_enable, tap_trst_n
   * - 34, ``--early`` on the stitched DEF
     - mended
     - PASS, 40 of 40 items
     - the same as the row above

So the sdc check of signoff 1.6d does not hold a port that has no input delay
to its port entry: the missing budget of ``fabric_rst_n`` shows only in the
constrained check's note. It cannot be the check that fails before the mend.
``flow/check_reset_release.tcl`` stands in for it:

.. code-block:: text

   constraints as built (v5_0-reset-release-bad):
   Registers: 43 of fabric_clk, 2 of other clocks
   FAIL 86 recovery or removal checks missing or negative
   mended constraints (v5_0-reset-release, func and mbist alike):
   Registers: 43 of fabric_clk, 2 of other clocks
   Worst recovery: 5.021 ns at u_ahb.ahb_hrdata[6]$_DFFE_PN0P_/RESET_B
   Worst removal: 0.841 ns at u_ahb.response_state[0]$_DFFE_PN0P_/RESET_B
   PASS fabric_rst_n release timed in func

With the constraints as built, each of the 43 registers had a recovery path
that no clock started and no removal path. Release 4.0 gives the same counts.

The delivered layouts timed again
---------------------------------

Runs 34 (5.0) and 35 (4.0) timed the routed layouts, rebuilt from the
committed scripts, with the mended constraints at every corner
(``signoff run ... --only slack,sdc,constrained,exceptions``). Every slack
item passed, 72 of 72 in each, and setup and hold stayed at their released
figures. The recovery and removal checks of ``fabric_rst_n`` in func (mbist
gives the same figures):

.. list-table::
   :header-rows: 1

   * - Release, corner
     - Bus slave registers
     - Worst recovery
     - Worst removal
     - Core reset synchronizer, recovery
   * - 5.0, slow
     - 43
     - +5.019 ns (``ahb_hrdata[6]``)
     - +0.843 ns (``response_state[0]``)
     - +3.660 ns
   * - 5.0, fast
     - 43
     - +7.114 ns
     - +0.244 ns (``response_state[0]``)
     - +5.263 ns
   * - 4.0, slow
     - 43
     - +7.359 ns (``ahb_hrdata[31]``)
     - +0.330 ns (``u_core_alive_sync.second_stage``)
     - +4.865 ns
   * - 4.0, fast
     - 43
     - +7.998 ns
     - +0.091 ns (``u_core_alive_sync.second_stage``)
     - +5.704 ns

Every check is met, so no ECO was made and both layouts stay as released.
Rebuilt from an empty build folder with the constraints as built, both gave
the committed GDS, netlist and SPEF checksums, and their repair rounds again
found nothing to repair.

Hand-off views
--------------

Rebuilt and compared with the committed ones, the LEF, chain descriptions,
spare lists and checksums of 4.0 and 5.0 are unchanged. The SDCs of func,
mbist and capture gain the input delay of ``fabric_rst_n`` (held constant by
case analysis in capture), and those of func and mbist lose it from the
asynchronous max delay and hold false path and bound its crossing to
``core_clk`` instead (17.25 ns). The Liberty views of each corner gain a
``hold_rising`` arc of ``fabric_rst_n`` against ``fabric_clk``, its removal,
and one against ``core_clk``. The block's constraints check no removal into
the core domain, where the release meets a reset synchronizer, so the chip's
timing must treat that second arc as the crossing it is. The new views are
committed in ``handoff_4_0/`` and ``handoff_5_0/``.

Releases 1.0 to 3.0
-------------------

Releases 1.0, 1.1, 2.0 and 3.0 were not signed off again. They left the
build and CI, their make files stay in the tree, and they build and sign off
at commit d2bd1c7. Their hand-off constraints do not time the release of
``fabric_rst_n``.

Sign-off with the mended constraints
------------------------------------

Every prerequisite of ``make v5_0-signoff`` and ``make v4_0-signoff`` passed
first in the working build, the reset-release check and its bad case among
them. Each whole sign-off then ran with ``--record``, one at a time, since
the exceptions' figures move:

.. list-table::
   :header-rows: 1

   * - Run
     - Release
     - Verdict
     - Time
     - Setup, hold
     - Power
     - Cell area
   * - 36
     - 5.0
     - SIGNOFF PASS, 31 passed
     - 1,686 s
     - +0.153 ns, +0.083 ns
     - 99.76 mW
     - 912,213 um2
   * - 37
     - 4.0
     - SIGNOFF FAIL, 30 passed, frozen failed: no file ``build/final/xpic.def``
     - 1,573 s
     - +0.170 ns, +0.086 ns
     - 102.62 mW
     - 917,386 um2
   * - 38
     - 4.0
     - SIGNOFF PASS, 32 passed, record and frozen included
     - 1,459 s
     - +0.170 ns, +0.086 ns
     - 102.62 mW
     - 917,386 um2

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  crossings    14 of 14 items passed, 252 s
           note: listed with a reason, and not verified: static/u_mbist.fail, other/fabric_rst_n, other/tap_trst_n
   PASS  slack        72 of 72 items passed, 474 s
   PASS  constrained  33 of 33 items passed, 676 s
   PASS  sdc          40 of 40 items passed, 680 s
   SIGNOFF PASS xpic_5_0: 31 passed; not applicable: levels, faults, record

The record moved only in the figures of the exceptions, in both releases:

.. list-table::
   :header-rows: 1

   * - Figure
     - 5.0 before
     - 5.0 after
     - 4.0 before
     - 4.0 after
   * - exceptions
     - 27
     - 29
     - 27
     - 29
   * - excepted endpoints
     - 1,940
     - 1,772
     - 1,830
     - 1,662
   * - max_delays_ns, the sign-off's figure
     - 26.25
     - 43.5
     - 26.25
     - 43.5
   * - timed endpoints
     - 65,197
     - 65,195
     - 65,150
     - 65,148

The two new exceptions are the bound and the hold false path of
``fabric_rst_n`` into the core domain.

Run 37 wrote the record of 4.0 and failed the frozen check only. Its start
was release 1.0's final DEF, which left the build with release 1.0. Release
1.0's floorplan sets the die and pins from its synthesized netlist, its power
grid stage trims the rows, and no later stage of 1.0 changes them. So
``make v1_0-reference`` now rebuilds 1.0's synthesis, floorplan and power grid
with the constraints as 1.0 was built (``constraints/as_built``), and 4.0's
frozen check starts from that DEF. The rebuilt die is 2,461.92 by 1,772.82
um, as released, and its 248 signal pins equal 4.0's in name, layer and
place. With the floorplan's DEF alone the check failed on the rows (core
``10.08 11.34 2451.84 1761.48`` against ``10.08 49.14 2451.84 1727.46``), and
with the power grid's it passed, 4 of 4 items. Run 38 is the whole sign-off
of 4.0 again, held to the record that run 37 wrote.

Clean-clone rebuild and release run
-----------------------------------

Run 39 cloned commit ad4a72b beside the locked folder, with the limits
copied from it (no change), an empty build folder and an empty HOME, and ran
``make signoff``. It built release 1.0's outline reference, then 4.0 and 5.0
from synthesis to their views, ran every own check and each whole sign-off,
one at a time, in 6,919 s:

.. list-table::
   :header-rows: 1

   * - Release
     - Views, own checks and sign-off
     - Verdict
     - Rebuilt
     - Record
     - Setup, hold, power, cell area
   * - 4.0
     - 3,321 s
     - SIGNOFF PASS, 32 passed
     - 11 of 11
     - 19 of 19
     - +0.170 ns, +0.086 ns, 102.62 mW, 917,386 um2
   * - 5.0
     - 3,591 s
     - SIGNOFF PASS, 32 passed
     - 11 of 11
     - 19 of 19
     - +0.153 ns, +0.083 ns, 99.76 mW, 912,213 um2

The GDS, netlist and SPEF checksums of both equal the committed ones, so the
layouts are those of sign-off runs 24 and 27. In the same clone, run 40,
``signoff run signoff/xpic_5_0.toml --release -j 8 --out
build/signoff/v5_0_release``, gave SIGNOFF PASS with 32 checks and no pending row in 1,587 s, with the figures above.

What was not run: the four releases that left the build were not signed off
again, and the extra-rule DRC was not repeated, since the GDS of 4.0 and 5.0
is unchanged (0 markers from 862 rules in their release records).
