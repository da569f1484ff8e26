Closure
=======

After sign-off run 6 (run record First sign-off) the layout took spare
cells, wire values and an extraction that match the sign-off's (run record
Extraction against the sign-off's), and the locked limits added a goal of at
most 4,410,000 um2 on the die. The outline was not changed. Two more whole
sign-off runs and the timed netlist simulations (run record Timing
simulation) found three faults, each fixed at its cause in the scripts or the
constraints; one more fault was in a netlist bench. The lines below are
quoted from the sign-off's summary and from the project's own checks.

Run 7, scripts of commit 9c238a6 (spare cells and the new wire values)
  Every check but one passed, the locked die goal included: setup +0.394 ns
  at slow, hold +0.079 ns at fast, 120.1 mW, 55.17% of the rows, no DRC or
  router violation, LVS clean, 30 of 30 and 20 of 20 mutants::

    SIGNOFF FAIL xpic (not signed off): 28 passed; failed: crossings

  A chain ended a clock domain on ``u_ahb.u_acknowledge_sync.first_stage``,
  just ahead of the lockup latch ``scan_lockup_15_289``. That flop takes its
  data from the other clock through an inverter. The stitcher followed
  buffers and delay cells back from a flop's data input to find a
  synchronizer's first stage, but not inverters, so it left this one at the
  domain change. It now follows inverters too (commit a62c9ba).

Timed shift simulation on the next layout
  ``make sdf-sim`` lost the first bit of six chains at the slow corner. The
  scan enable reached the last scan flops 31.4 ns after the port, and the
  tester changes it 10 ns ahead of the clock pulse. No stage had timed its
  tree, because every mode holds ``scan_enable`` or ``test_mode`` constant.
  Repair now times a fifth mode that only the flow reads
  (``constraints/scan_enable.sdc``): ``scan_enable`` to every scan flop's
  enable within 8.0 ns against a 40 ns tester clock, with no hold. ``make
  check-scan-enable`` fails a final layout over 9.0 ns, and fails as it must
  on a copy with 16 delay cells in the tree (14.374 ns). The final layout
  reads 4.637 ns (commit 592be76).

Timed MBIST simulation on the layout after that
  At the slow corner a setup check fired at
  ``u_inv_bank_0.bist_enable_launch``, short by 76 ps. The path from
  ``u_mbist.bist_enable`` to the wrappers' falling-edge launch flops takes
  half a cycle and carries the start and end of every run, but the mbist
  mode held the controller's enable at 1 by case analysis, so it was not
  timed. Only the wrappers' launch flops are held now, repair met the path,
  and mbist at slow reads the same worst slack as func (commit 96b9c6c).

Timed shift simulation on the final layout
  One recovery check fired at ``u_tap.tdo_register``, short by 3 ps. The
  bench released ``tap_trst_n`` at the falling edge of ``tap_tck`` at the
  port, which that falling-edge flop sees inside its recovery time. A tester
  releases TRST within its own cycle, so the netlist benches now release it
  midway through TCK's low phase. The design tolerates a release at any
  phase while TMS is high, which the RTL bench's ``trst`` test shows; the
  flop's value there is not used in Test-Logic-Reset (commit a002d12).

Run 8, scripts of commit 016f178, with ``--record``::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      11 of 11 items passed
    PASS  crossings    14 of 14 items passed
    PASS  slack        72 of 72 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS xpic: 30 passed; not applicable: frozen, levels, faults, record

  The routing stage read func at slow +0.235 ns on its own extraction, and
  the ECO's one round, on the sign-off's extraction, read +0.242 ns and
  found nothing to repair. The sign-off read:

  * setup +0.387 ns at slow in func, capture and mbist, on
    ``u_weight.window_enable[0]`` to ``u_wgt_bank_0.data_launch[10]``, and
    +1.050 ns in shift; hold +0.078 ns at fast and +0.276 ns at slow, on
    ``tap_tms`` to ``u_tap.state[2]``;
  * 58,148 placed cells of 963,889 um2, 54.87% of the rows; die
    2461.92 x 1772.82 um (4,364,541 um2, goal at most 4,410,000);
  * 116.8 mW over ``test=workload`` at typical, and static IR drop 0.41%
    (4.90 mV, VSS) against 1.6%;
  * clock latency 1.71 ns and skew 0.29 ns at slow, clock slew 37 ps at
    typical, port skew 0.12 ns at most;
  * no DRC or router violation, LVS clean, every antenna rule met;
  * lines 99.18% and branches 97.48% covered, 30 of 30 and 20 of 20 mutants
    caught, every bench test passing on the synthesized and final netlists
    from four start states.

  ``runs/signoff.csv`` holds the 17 figures that the run recorded.

The project's own checks on the layout of run 8 (``make backend-checks
backend-bad-cases final-netsim sdf-sim sdf-sim-bad signoff-mbist
correlate-extraction``)::

    core_clk: insertion 1.909 ns at u_weight.other_imag[1][14]$_DFF_P_/CLK
    core_clk: skew 0.306 ns, earliest 1.603 ns at u_regs.access_write_data[12]$_DFFE_PP_/CLK
    fabric_clk: insertion 0.468 ns at u_ahb.ahb_hrdata[23]$_DFFE_PN0P_/CLK
    fabric_clk: skew 0.017 ns, earliest 0.451 ns at scan_lockup_15_289/GATE_N
    Hold buffers: 454 cells, 4728 um2 of 963889 um2, 0.49%
    Cells 963889 um2, macros 1284555 um2, rows' span of the core 4098055 um2: utilization 54.87%
    Scan enable: 7209 flops, latest arrival 4.637 ns at u_wgt_bank_2.data_launch[33]$_DFF_N_/SCE
    Difference, flow less sign-off: median +0.001 ns, worst +0.037 ns, 0 endpoints over 0.05 ns
    scan: PASS, 16 chains, every latency equals the flop count, four flushes intact
    mbist: PASS, 14 macros, 0 faults expected and found
    scan_macro: PASS, 14 macros wrote and read their word through scan

Each own check failed on its broken layout, and each netlist simulation on
its broken netlist or delays. The timed shift and MBIST simulations passed at
slow and at fast (run record Timing simulation). The power and IR run over
the MBIST run (``make signoff-mbist``) read 115.3 mW and 0.41% (4.87 mV).

The utilization is 0.87 points over the specification's 54%, inside the own
check's band of 53% to 56%. The spare cells add 0.26 points, and repair
against wire values that match the extraction added the rest. A core sized
for 54% of this cell area at 1.4:1 would need a die of about 4,434,000 um2,
over the locked goal of 4,410,000 um2, so the outline stays frozen and the
figure is stated as it is.

.. list-table::
   :header-rows: 1

   * - Run
     - Failed checks
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Utilization
   * - 7
     - crossings
     - +0.394
     - +0.079
     - 55.17% (rows)
   * - 8
     - none
     - +0.387
     - +0.078
     - 54.87% (rows)
