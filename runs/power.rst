Power of release 2.0
====================

The final layout of release 2.0 (commit 91f87e9, sign-off run 17) draws
104.2 mW at the testbench's workload: 80 bursts queued back to back,
74,385 core cycles (547 us) at 136 MHz, simulated on the routed netlist and
analysed at the typical corner (1.20 V, 25 C). Release 3.0 has to come down
to 88.5 mW, which is 15.7 mW less. This record shows where the power goes,
by class of cell and by unit, so that 3.0 can plan its measures on measured
figures.

``flow/report_power.py`` reads the sign-off run's own reports: its figures
(``report.json``), the power of every instance (``power/instances.tsv``) and
the workload's activity on every pin (``activity/activity.tcl``), together
with the final DEF. It runs from the project's root::

    python3 flow/report_power.py build/signoff/xpic_2_0 build/v2_0/final/xpic.def runs/power_2_0.txt

Given a folder without these reports
(``python3 flow/report_power.py build/signoff/missing build/v2_0/final/xpic.def``)
it stops with an error and a non-zero exit status. The figures below were
read from the rebuilt sign-off of 91f87e9 in this checkout, which equals
run 17's.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - mW
   * - Total
     - 104.17
   * - Internal
     - 81.65
   * - Switching
     - 22.50
   * - Leakage
     - 0.014
   * - Clock network
     - 16.50
   * - Sequential
     - 37.88
   * - Combinational
     - 14.89
   * - Macros
     - 34.90

By class
--------

The classes sum to the sign-off's total. The clock tree class is every cell
other than a register, gate or macro that drives a clock net of the DEF, and
equals the sign-off's clock figure with the two clock gates. The registers'
clock pins are an estimate: a least-squares fit over the 6,210
``sg13g2_sdfrbpq_1`` registers of each register's power against the
transition rates of its clock and output pins gives 18.0 fJ for a clock
transition (36 fJ a cycle) and 71.9 fJ for an output transition. The other
register cells take the clock energy scaled by their clock pin's
capacitance.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - mW
   * - Macros (SRAM)
     - 14
     - 34.90
   * - Registers (flops and lockup latches)
     - 7,160
     - 37.38
   * - of which clock pins (estimate)
     -
     - 26.77
   * - Clock tree
     - 1,303
     - 16.50
   * - Clock gates
     - 2
     - 0.007
   * - Logic, repair buffers included
     - 44,078
     - 14.89
   * - Spares (88 flops on the core clock)
     - 792
     - 0.50
   * - Ties, fill, decap and antenna cells
     - 401,316
     - 0.00

The clock reaches the registers on every cycle: 26.8 mW at their clock pins
and 16.5 mW in the tree, 43.3 mW or 42% of the total. The macros take a third.
Their power follows their accesses. An access of a two-port macro costs 26 to
38 pJ at its clock and an idle cycle nothing, and each of the eight transform
banks has its enable high in 55% of the cycles, with a read on port A and a
read or write on port B, because the transforms run through 99% of the
workload. These accesses are all used, so no measure here reaches the
macros.

By unit
-------

Cells without a unit's name take the unit of the cells that they feed, as in
the unit picture. The load share is the share of cycles in which a register's
value changes, the mean over the unit's registers. A register that loads the
value it holds shows no change, so the share is a lower bound on the share of
cycles in which it loads.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Total (mW)
     - Registers (mW)
     - Clock pins (mW)
     - Logic (mW)
     - Macros (mW)
     - Load share
   * - Inverse banks
     - 708
     - 22.49
     - 4.91
     - 3.47
     - 1.93
     - 15.65
     - 0.088
   * - Forward banks
     - 708
     - 22.21
     - 4.74
     - 3.47
     - 1.54
     - 15.94
     - 0.077
   * - Inverse transform
     - 589
     - 9.94
     - 5.49
     - 2.89
     - 4.45
     -
     - 0.210
   * - Forward transform
     - 590
     - 9.72
     - 5.43
     - 2.89
     - 4.28
     -
     - 0.203
   * - Weight unit
     - 1,867
     - 7.06
     - 4.90
     - 2.73
     - 2.16
     -
     - 0.052
   * - Weight banks
     - 640
     - 6.16
     - 3.40
     - 3.14
     - 0.30
     - 2.46
     - 0.020
   * - Input stage
     - 779
     - 3.98
     - 3.89
     - 3.82
     - 0.09
     -
     - 0.010
   * - Overlap banks
     - 252
     - 2.12
     - 1.25
     - 1.24
     - 0.02
     - 0.85
     - 0.008
   * - Output stage
     - 321
     - 1.67
     - 1.56
     - 1.58
     - 0.11
     -
     - 0.007
   * - Register file
     - 205
     - 1.20
     - 1.20
     - 1.01
     - 0.00
     -
     - 0.000
   * - Scheduler, bus interface, TAP, MBIST, resets
     - 501
     - 1.12
     - 1.11
     - 0.95
     - 0.01
     -
     - 0.000

The bank wrappers, the input and output stages and the register file hold
3,600 registers whose clock pins draw 15.7 mW while they change in 1% to 9%
of the cycles. Most of them are the words that the wrappers launch to a macro
on the falling edge, which load on every cycle although the macro reads them
only while its enable is high, and the read words, the queue entries and the
loader stages, which load only behind an enable. These are the registers that
release 3.0 gates. The weight unit already sits behind a gate that is open in
30% of the cycles. The transforms change in 20% of the cycles and the banks'
enables show them busy in 99%, so gating them saves nothing at this workload.

What this record does not cover
-------------------------------

The register clock-pin figures are a fit, not a reading of the Liberty's
tables per pin. Glitches are those of the sign-off's zero-delay simulation.
The workload is the testbench's only sustained one, so the figures hold for
back-to-back bursts, and a lighter traffic would show more idle cycles in the
transforms.
