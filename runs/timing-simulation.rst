Timing simulation
=================

The scan shift and the MBIST-through-the-TAP benches ran on the final netlist
with the delays of the routed layout, at the slow corner (1.08 V, 125 C,
latest values) and at the fast corner (1.32 V, -40 C, earliest values). The
runs check that the falling-edge launch into the SRAMs, the lockup latches and
the shift hold repair behave in simulation as the timer says they do. The
layout was the final one in ``build/`` at commit f66cc41, and the runs used a
copy of it (``SDFSIM_BUILD``).

``flow/write_sdf.tcl`` writes one SDF file a corner from the final database,
the corner's cell and SRAM Liberty and the sign-off's extraction of that
corner. It reads no mode, so case analysis leaves no arc out and the clock
pins get the slews of their trees. The simulator annotated every row of both
files and timed the SRAM and clock gate models at their pins. You run it all
with ``make sdf-sim``, and the broken cases with ``make sdf-sim-bad``
(``tools/sdfsim.mk``)::

    [sdf] .../xpic_slow.sdf (Max, scope mbist_tb.dut): cells 53338/53338 matched (0 not found, 0 CELLTYPE mismatch);
      IOPATH 204863 (204863 applied); INTERCONNECT/PORT 139696 (139696 applied, 0 unresolved);
      TIMINGCHECK 137445 (137445 applied); ... skipped constructs 0; parse errors 0; ...
      macro shells: 16/16 matched (IOPATH 866 applied, TIMINGCHECK 15824, INTERCONNECT loads 4034)

Results
-------

Both benches passed at both corners with the same results as the runs
without delays. Timing checks count from the reset release, because until
then the netlist settles from X with its resets asserted, and the checks that
fire in the first 6 ns are of that kind. A check after it fails the run,
unless it is at a flop that captures asynchronous data by design in MBIST
mode (a synchronizer's first stage, or the flop behind a lockup latch).

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Checks before the release
     - At asynchronous captures
     - Violations
     - Run time (s)
   * - shift, slow
     - PASS, 16 chains, latency equals length
     - 1
     - not excused in shift
     - 0
     - 24
   * - shift, fast
     - PASS
     - 3
     - not excused in shift
     - 0
     - 28
   * - MBIST, slow
     - PASS, 14 macros, done 6,486 cycles after the request
     - 113
     - 1
     - 0
     - 28
   * - MBIST, fast
     - PASS, same figures
     - 3
     - 0
     - 0
     - 23

Each SDF file took 1 to 2 s to write, and each run took under half a minute
at four threads. Without delays the same benches take about a second.

The one check at an asynchronous capture is a setup check on the scan input
of ``u_inv_bank_3.bist_data_b_launch``, the flop behind the lockup latch at
the head of chain 0. In MBIST mode the TAP shifts the status out while the
core clock runs, so the latch passes ``tdo_register`` onto that scan input at
TCK's pace. The scan enable was low, so the flop took its functional input,
whose value held. A probe on that flop in a copy of the bench showed it::

    timing_checks: asynchronous    50876.341 ns  u_inv_bank_3.bist_data_b_launch$_DFF_N_   sg13g2_sdfrbpq_1   $setup    short by 86 ps
    lockup Q 0 at 50875.884, tap_tck 1
    SCD 0 at 50876.341, SCE 0 D 0 Q 0
    CLK rose at 50876.727, then SCE 0 D 0 Q 0

The constraints bound this path to one core period as a crossing and time no
hold on it, so the timer does not claim it either. The kit's cell model
checks the scan input whatever the scan enable is, as the Liberty does.

The benches' clocks match the modes' constraints. Shift runs all three clocks
at 40 ns in phase, and MBIST runs 7.353, 20 and 50 ns. Note that the MBIST
bench toggles the core clock every 3.677 ns at 1 ps resolution, so its period
is 7.354 ns. The count of cycles with the BIST enables high, which the bench
samples at its own clock edge, read 5,122 at the slow corner against 5,123
without delays, because the enable arrives after the edge that samples it.

The SRAM models need no timing of their own for this simulator: it applies
the SDF's clock-to-read-data delays (5.2 to 5.4 ns at the slow corner) at the
models' outputs and the SRAMs' setup and hold checks at their inputs. The
broken-macro case below and a trial with one SRAM's setup limits raised by
7 ns, which fired 552,631 checks at that macro, showed both at work.

Broken delays
-------------

Each case edits a copy of an SDF file with ``tests/cases/change_sdf_delays.tcl``
and must fail.

.. list-table::
   :header-rows: 1

   * - Target
     - Change
     - How it failed
   * - ``sdf-sim-bad-lockup``
     - lockup latch ``scan_lockup_0_1`` 25 ns slower, slow corner
     - ``scan: FAIL chain 0 latency 448 cycles against 447 flops``
   * - ``sdf-sim-bad-hold``
     - hold limits of ``u_wgt_bank_1.data_launch[52]`` raised by 1 ns, fast corner
     - bench passed, 712 hold violations at that flop after the release
   * - ``sdf-sim-bad-macro``
     - read data of ``u_wgt_bank_1.u_sram`` 5 ns later, slow corner
     - ``mbist: FAIL first run: macro 7 (u_wgt_bank_1) fail flag 1, expected 0``

The hold case shows that a check alone fails the run, since the simulator
reports violations without turning them into X. A first try at it removed
the three delay cells in front of ``u_regs.access_write_data[25]`` instead,
whose hold slack is 0.236 ns at the fast corner in shift mode with them. No
check fired, because in the shift patterns the select of the mux before that
flop was never high when the bus data moved, so the path was never sensitized.

What was not run
----------------

- The reset and scan-macro benches ran without delays only, and the typical
  corner was not simulated.
- The SDF holds the corner's delays without the 5% on-chip variation and the
  clock uncertainty that the timer adds, so the simulation has more margin
  than the timer's slack. It judges only the paths that the patterns
  sensitize.
- In MBIST mode every check at the three flops behind lockup latches is
  excused, so a fault on their functional inputs there would be missed. Shift
  excuses nothing.
