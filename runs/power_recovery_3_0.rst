Release 3.0 power recovery
==========================

Release 2.0 draws 104.2 mW at the workload (run record Power of release
2.0), and release 3.0 has to come down to 88.5 mW. The record showed the
registers' clock pins and the clock tree at 43.3 mW, and 3,600 registers of
the bank wrappers, the input and output stages and the register file whose
values change in 1% to 9% of the cycles. Release 3.0 puts clock gates in
front of them. Each step below was built from the committed scripts with
the difference that the table names, and judged on the clock tree's
latencies, the slow-corner paths with the clock-gating checks, and the
power of a routed layout.

Trials
------

The trials' differences against the committed scripts are kept in
``runs/trials_3_0/`` (a patch replaces ``eco/rtl_3_0.patch`` or applies to
``flow/v3_0/cts.tcl``), and the synthesis trial's script in
``tools/trials_3_0/``. Latencies and skew are the clock tree stage's report
at slow with placement parasitics. Slack is the stage's own report after
repair at slow, in func and mbist mode.

.. list-table::
   :header-rows: 1

   * - Trial
     - Difference against the committed scripts
     - Result
   * - 0
     - synthesis infers the gates from the load enables
       (``tools/trials_3_0/synth_inference.tcl`` on 2.0's RTL)
     - 234 bits gated of 7,157. Synthesis keeps the multiplexer of every
       enable behind the core registers' clear, which the scan bypass of the
       reset synchronizer makes. Without the bypass 2,296 bits were gated.
       Not taken: the gates went into the RTL
   * - 1
     - 67 gates, no output-stage or register-file gate, the BIST launch gates
       on the run flag itself (``trial_1_rtl.patch``), and every gate at the
       leaves of its branch (``trial_1_cts.patch``)
     - latency 1.72 to 2.47 ns, skew 0.75 ns, the gated registers the late
       ones; func +0.302 ns, mbist -0.191 ns
   * - 2
     - trial 1's RTL, gates on the trunk (the committed tree)
     - latency 1.54 to 2.08 ns, skew 0.54 ns; func +0.198 ns, mbist
       -0.116 ns. The worst path is the run flag from the MBIST controller to
       the BIST launch gate of ``u_fwd_bank_0``: 2.16 ns of wire and buffers
       against the half cycle less the gate's 1.1 ns clock lead, 0.12 ns late
   * - 3
     - the committed RTL of sign-off run 20 (76 gates, the BIST launch gates
       on the wrappers' falling-edge copy of the flag), 2.0's spare mix and
       the layout tool's extraction
     - latency 1.64 to 2.20 ns, skew 0.56 ns; func +0.424 ns, mbist
       +0.400 ns. Routed: the ECO's first round met on the sign-off's
       extraction. Sign-off ``--only power,clocks,slack``: 86.24 mW, setup
       +0.937 ns, hold +0.075 ns, clocks pass
   * - 4 (sign-off run 20)
     - trial 3 with 3.0's spare mix and OpenROAD's extraction
     - SIGNOFF FAIL on two checks. rtl: the queues of the input and output
       stages, written by one gated block an entry, became memories that the
       sign-off's RTL reader cannot map. constrained: in capture the run flag
       is held low, so the BIST launch gates never open, and chain 1 ends on
       a BIST address word that no clock reaches, which leaves
       ``scan_out[1]`` without a timed path
   * - 5 (sign-off run 21)
     - the committed scripts: the queues and stages as packed arrays, and the
       BIST launch gates open in test mode too
     - see the figures below

The flow's own power
--------------------

``make v3_0-power`` runs the workload on a layout's netlist in the
simulator with a SAIF trace and reports the layout tool's power with the
trace (``flow/power.tcl``). The layout tool weights the flops' clock-pin
tables otherwise than the sign-off, so its totals lie 8 to 12 mW under the
sign-off's, and it serves to compare layouts with each other.

.. list-table::
   :header-rows: 1

   * - Layout
     - Parasitics
     - Total (mW)
     - Clock (mW)
     - Sequential (mW)
     - Macros (mW)
   * - 2.0 after the tree
     - placement estimate
     - 98.26
     - 19.01
     - 26.81
     - 34.95
   * - 3.0 trial 4 after the tree
     - placement estimate
     - 84.42
     - 13.12
     - 19.04
     - 33.96
   * - 2.0 final
     - flow's extraction
     - 92.17
     - 16.66
     - 25.74
     - 34.90
   * - 3.0 trial 4 final
     - OpenROAD's extraction
     - 78.37
     - 11.38
     - 17.96
     - 33.91
   * - 3.0 final of sign-off run 21
     - OpenROAD's extraction
     - 77.61
     - 11.40
     - 18.22
     - 33.92

The placed comparison gives 13.8 mW less for trial 4 (14%), and the routed
ones 13.8 mW for trial 4 and 14.6 mW for the final layout (15% and 16%),
against 18.6 mW by the sign-off.

Sign-off run 21
---------------

Sign-off run 21 (``--record``) judged the layout that the scripts of commit
5f6e14e build, after ``make v3_0-views`` and the own checks, netlist
simulations and equivalence proofs of ``make v3_0-signoff``::

    PASS  rebuilt      11 of 11 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 162 s
    PASS  slack        72 of 72 items passed, 295 s
    PASS  power        5 of 5 items passed, 333 s
    PASS  clocks       44 of 44 items passed, 435 s
    PASS  constrained  33 of 33 items passed, 436 s
    PASS  rtl          7 of 7 items passed, 580 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: cell_area_um2=8.8846e+05 power_mw=85.575 setup_slack_ns=0.78774 hold_slack_ns=0.078635
    SIGNOFF PASS xpic_3_0: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (run 17)
     - 3.0 (run 21)
   * - Power at the workload
     - 104.17 mW
     - 85.58 mW
   * - Registers / of which clock pins (estimate)
     - 37.38 / 26.77 mW
     - 25.57 / 15.59 mW
   * - Clock tree / gates
     - 16.50 / 0.01 mW
     - 11.18 / 0.25 mW
   * - Logic / macros / spares
     - 14.89 / 34.90 / 0.50 mW
     - 14.17 / 33.92 / 0.49 mW
   * - Setup at slow (shift) / hold at fast
     - +0.641 (+1.052) / +0.071 ns
     - +0.788 (+0.865) / +0.079 ns
   * - Cell area
     - 912,455 um2
     - 888,461 um2
   * - ``core_clk`` insertion and skew at slow, own check
     - 1.773 / 0.293 ns
     - 2.222 / 0.435 ns
   * - Hold buffers
     - 444 cells, 4,576 um2
     - 930 cells, 9,849 um2

The classes come from ``flow/report_power.py`` on each run's reports
(``runs/power_2_0.txt``, ``runs/power_3_0.txt``, both generated). By unit the
bank wrappers with their macros fell from 52.98 to 44.16 mW, the input stage from 3.98 to
1.28 mW, the output stage from 1.67 to 0.77 mW and the register file from
1.20 to 0.37 mW, while the transforms and the weight unit stayed within
0.3 mW of 2.0.

Own checks of the same build: clock insertion and skew at every register,
hold buffers, utilization 53.03% by the project's own span, scan enable
arrival 4.122 ns, spares 510 cells in 85 clusters (0.99%, farthest cell
147.9 um), and the spare check's failure on a layout without its central
clusters. The netlist simulations pass without delays and with the delays of
slow and fast, and each bad case fails as it must (the bad hold case now
names ``u_wgt_bank_1.data_launch[52]$_DFF_P_``, a rising-edge flop behind a
falling-edge gate). The flow's extraction equals the sign-off's on the 200
worst endpoints (``make v3_0-correlate-extraction``: median and worst
+0.000 ns). Over the MBIST run the block draws 83.93 mW with 0.31% of IR drop
(``make v3_0-mbist``).

What was not done
-----------------

The weight unit keeps its single gate, open in 30% of the cycles, and no
finer gate was tried inside it. The spare flops stay on the free clock. The
release needed only the first well-founded attempt, so no second or third
measure was built.
