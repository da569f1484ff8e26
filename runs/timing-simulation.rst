Timing simulation
=================

The scan shift and the MBIST-through-the-TAP benches ran on the final netlist
with the delays of the routed layout, at the slow corner (1.08 V, 125 C,
latest values) and at the fast corner (1.32 V, -40 C, earliest values). The
runs check that the falling-edge launch into the SRAMs, the lockup latches and
the shift hold repair behave in simulation as the timer says they do. The
layout is that of sign-off run 8 (run record Closure), built by the scripts
of commit 016f178.

``flow/write_sdf.tcl`` writes one SDF file a corner from the final database,
the corner's cell and SRAM Liberty and the flow's extraction of that corner,
which uses the kit's rules and the sign-off's corner scaling. It reads no
mode, so case analysis leaves no arc out and the clock pins get the slews of
their trees. The simulator annotated every row of both files, on all 55,426
cells and the 16 macro and clock gate models, with no parse error, and timed
the SRAM and clock gate models at their pins (its summary line is quoted in
the tools notes). You run it all with ``make sdf-sim``, and the broken cases
with ``make sdf-sim-bad``.

Earlier layouts
---------------

On the layouts before it the same runs found two faults that the timer had
not seen, because the constraints left their paths untimed. The timed shift
simulation at slow lost the first bit of six chains, as the scan enable
reached the last scan flops 31.4 ns after the port; repair now times its tree
to 8.0 ns and ``make check-scan-enable`` bounds it. The timed MBIST
simulation at slow fired a setup check 76 ps short at
``u_inv_bank_0.bist_enable_launch``, on the half-cycle path from the MBIST
controller's enable, which the mbist mode no longer holds constant. On the
final layout the shift run at slow first fired one recovery check, 3 ps short,
at ``u_tap.tdo_register``, because the bench released ``tap_trst_n`` at the
falling edge of ``tap_tck``; the benches now release it midway through TCK's
low phase. The run record Closure gives each fix.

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
     - 4
     - not excused in shift
     - 0
     - 23
   * - shift, fast
     - PASS
     - 29
     - not excused in shift
     - 0
     - 23
   * - MBIST, slow
     - PASS, 14 macros, done 6,486 cycles after the request
     - 11
     - 3
     - 0
     - 23
   * - MBIST, fast
     - PASS, same figures
     - 29
     - 1
     - 0
     - 23

Each SDF file took 1 to 2 s to write, and each run took under half a minute
at four threads. Without delays the same benches take about a second.

The checks at asynchronous captures are setup checks on the scan input of
``u_inv_bank_3.a_data_launch[2]``, the flop behind the lockup latch at the
head of chain 0: three at slow (4, 7 and 48 ps short) and one at fast (6 ps
short). In MBIST mode the TAP shifts the status out while the core clock
runs, so the latch passes ``tdo_register`` onto that scan input at TCK's
pace. The scan enable is low, so the flop takes its functional input. On an
earlier layout, where the same latch fed ``u_inv_bank_3.bist_data_b_launch``,
a probe on that flop in a copy of the bench showed that its value held::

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
samples at its own clock edge, read 5,123 at both corners, as without delays.
On the layouts before the MBIST enable's half-cycle path was timed it read
5,122 at slow, because the enable arrived after the edge that samples it.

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
     - bench passed, 710 hold violations at that flop after the release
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
