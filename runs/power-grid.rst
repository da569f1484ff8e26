Power grid combs
================

The first grid had Metal1 rails, horizontal Metal5 straps of 1.6 um every
30.24 um and vertical TopMetal1 straps of 7 um at a 25 um pitch. With the
chip's five taps per rail on TopMetal1, three north and two south, the flow's
own static analysis (``flow/ir_report.tcl``, activity 0.2 at the slow corner)
read 3.14% on VDD and 3.15% on VSS at an estimated 231 mW, against the
specification's 1.6%. Each tap fed only the TopMetal1 strap that it landed
on, and the current had to spread sideways on the thin Metal5 straps.

The grid now has interdigitated TopMetal1 combs. A 24 um VDD bar along the
north edge joins every VDD strap, whose VSS neighbours stop short of it, and
a 30 um VSS bar along the south edge joins every VSS strap. The straps are 8
um wide at 25 um, so TopMetal1 is about 67% covered. The rows under each bar
are removed, because their Metal1 rails would cross no strap of one net. The
power map showed two clusters, the forward engine near the south edge and the
inverse engine near the north edge, that draw about 115 mW of the 192 mW of
cell power, so each net's strap-end taps sit over the engine at the far end
of its straps.

.. list-table::
   :header-rows: 1

   * - Grid
     - Power assumed
     - VDD
     - VSS
     - At 1.25 times
   * - first grid
     - 231 mW
     - 3.14%
     - 3.15%
     - 3.9%
   * - combs, evenly spread taps
     - 240 mW
     - 2.28%
     - 2.33%
     -
   * - combs, taps over the engines
     - 249 mW
     - 1.55%
     - 1.46%
     - 1.94%, 1.82%

``check_power_grid`` passes on both nets, and every macro's Metal4 supply
pins are crossed by Metal5 and connected. The figures rest on the flow's
power estimate and not on the workload's simulated power, so they are
estimates, and the margin on VDD is thin. The TopMetal1 slit rules for the
wide bars have not been checked, because DRC has not been run. The same runs
gave the channels the columns' spare height, which did not cure the overflow
at the east channel mouths (about 10,400 of 32,000 with the routing stage's
layer adjustments).
