Design review
=============

The block's plan was reviewed against the requirements before design work.
Each finding below gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. A test of
release 1.0, 1.1, 2.0 or 3.0, such as the placed-design check of release 1.0's floorplan,
runs in that release's build, at commit d2bd1c7. Findings DR-01
to DR-10 come from the first review of the plan. Findings R2-1 to R2-4 come
from a second reading of the plan, in which nothing was run. Findings R3-1 to
R3-6 come from a reading of the signed-off layout and its records after the
first full pass, and R3-7 to R3-9 from the sign-off runs and timed netlist
simulations that followed (run record Closure). Findings R5-1 to R5-7 come
from a review of the release 1.1 ECO plan (specification, Release 1.1 ECO)
by a reviewer who had only the requirements, the two change requests and the
plan. Findings R6-1 to R6-7 come from a review of the release 2.0 area
recovery plan (specification, Release 2.0) by a reviewer who had only the
requirements, the run record Cell area of release 1.0 and the plan.
Findings R7-1 to R7-19 come from a review of the release 3.0 clock-gating
plan (specification, Release 3.0) by a reviewer who had only the
requirements, the run record Power of release 2.0 and the plan.
Findings R8-1 to R8-8 come from a review of the release 4.0 speed-grade plan
(specification, Release 4.0) by a reviewer who had only the requirements,
the run record Timing of release 4.0 and the plan.
Findings R9-1 to R9-6 come from a review of the release 5.0 portrait plan
(specification, Release 5.0) by a reviewer who had only the requirements,
the run record Floorplan of release 5.0 and the plan.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - high
     - With two frames in a bank pair, the loader and the forward engine both
       need all four ports in the same cycles, the macros have no collision
       logic and frames are corrupted. Four queued frames gave about 4,740
       cycles of latency.
     - One frame per pair, owned by one unit at a time. ``in_ready`` stays low
       until a pair is free (specification, Frame schedule).
     - Testbench runs ``workload`` (figures ``block_cycles`` and
       ``latency_cycles``) and ``traffic`` (random slot positions,
       ``out_ready`` released at every cycle of a load).
   * - DR-02
     - medium
     - The weight update shifted by e + step, which is in weight units. With
       \|X_V\| = 1,000 and a coupling of 0.1 the step rounds to zero and the
       weight never moves.
     - The shift is e + step - 15, clipped at 0, so the step lands in weight
       LSBs (specification, Arithmetic).
     - Model convergence check, testbench runs ``workload`` (cancellation)
       and ``arith``.
   * - DR-03
     - medium
     - Weights of plus and minus 2 overflow 16-bit words for a matched V
       input, and worst-case scaling then costs about 19 dB of pass-through
       accuracy.
     - Weights limited to a disc of radius 0.375, every stage bounded for any
       12-bit input, round-trip error stated from the model.
     - Model overflow check at the range limits, testbench run ``arith``.
   * - DR-04
     - medium
     - ``BUTTERFLIES = 2`` needs eight port operations per cycle on a pair
       that has four.
     - Fixed at 1, with the reason in the specification.
     - First synthesis cell count, recorded in the run table.
   * - DR-05
     - high
     - MBIST started from the bus and the TAP at once, in traffic with
       ``out_ready`` low, broke the macros' enable rule and sent frames of
       zeros under valid channel numbers.
     - One merged start, taken at a burst boundary, ``MEN`` low one cycle
       either side of each enable change, scheduler cleared on exit.
     - Testbench run ``mbist`` (starts from the bus, the TAP and both, with
       ``out_ready`` low, then the first blocks checked).
   * - DR-06
     - high
     - A core reset alone left a bus access waiting forever, an access could
       be done twice, a synchronized fabric reset lost the first transfer,
       and old weights survived a reset.
     - ERROR for accesses during core reset, each reset clears both sides of
       the handshake through a synchronizer, ``fabric_rst_n`` used as HRESETn,
       macros cleared after core reset.
     - Testbench reset runs (each reset alone in traffic, an access in the
       first cycle after release), netlist simulation from random macro
       contents.
   * - DR-07
     - medium
     - A weight written over the bus between the weight unit's read and write
       of that bin was overwritten by the update. A step or freeze change
       within a block mixed two settings.
     - Accesses to a channel whose macro is in a pass are held. Step and
       freeze are sampled once per block.
     - Testbench run ``regs`` (writes at every phase of a pass with freeze
       set, step and freeze changed mid-block).
   * - DR-08
     - high
     - Macro lanes one macro wide opened only onto the core edge, and one gap
       had about 420 nets against 166 tracks.
     - Two macro columns, every channel opening onto the central region and
       sized from its counted nets at 70% of its tracks.
     - Floorplan script's channel table, global route overflow at the channel
       mouths.
   * - DR-09
     - high
     - The lanes summed to more than the core width, and a 784.48 um macro
       stood in a 784 um lane.
     - Core width derived from the columns and the central region, height
       from 54% utilization at about 1.4:1.
     - In CI, the placed-design check of release 5.0's stitched layout
       (``make v5_0-placed-checks``: macros fixed, inside the core, on the
       grid, without overlap and in 5.0's arrangement; utilization), shown
       failing on a broken placement (``make v5_0-placed-checks-bad``). The
       shape: the floorplan stage's own bounds on the aspect ratio and the
       die area, and the outline check of the final layout in ``make
       signoff``.
   * - DR-10
     - medium
     - Macro inputs from rising-edge registers fail hold at the slow corner,
       and delay cells on about 2,200 pins would take the whole hold-buffer
       budget.
     - Every macro input launches from a falling-edge register in its
       wrapper, and BIST write data is one net per port.
     - Hold in every mode at both corners in sign-off, hold-buffer share
       script.
   * - R2-1
     - high
     - A rising-edge scan flop feeding a falling-edge one in a chain makes the
       pair load the same value and loses the rising flop's captured bit on
       unload. A flush pattern still passes.
     - In every chain the falling-edge flops come first (specification, Test).
     - Scan stitching script, the chain item of release 5.0's placed-design
       check in CI (``make v5_0-placed-checks``, shown failing on a
       rising-edge flop moved ahead of a falling-edge one), and the netlist
       simulation ``netsim-scan``, which checks that each chain's latency
       equals its flop count.
   * - R2-2
     - high
     - A weight range of plus and minus 0.25 per component reaches only 12 dB
       isolation at most phases. A real coupling of 0.35 leaves a residue of
       -20 dB.
     - Weights limited to a disc of radius 0.375, so 0.355 is reachable at
       every phase, with the scaling derived from that range.
     - Model convergence check on the real and imaginary axes at 0.35,
       testbench run ``arith``.
   * - R2-3
     - medium
     - Scan and MBIST did not test the wires to the macros' functional
       inputs, and shift overwrote the macros at random, so no scan pattern
       could write and read a word.
     - Every wrapper holds ``MEN`` and ``BIST_MEN`` low while ``test_mode``
       and ``scan_enable`` are high, so a pattern can write a word in one
       capture and read it in a later one. The wrappers also hold
       ``BIST_EN`` low in test mode, because the first patterns showed a
       last shift changing it in the cycle before the capture access.
     - Netlist simulation ``netsim-macro``: a word written through the
       functional pins of each of the 14 macros survives the shift and is
       read back.
   * - R2-4
     - high
     - A fabric reset alone during a bus write cleared the held address and
       data while the core sampled them, so a mixed value could be written.
     - Holding registers have no reset, and each side clears its half of the
       handshake only from the other side's reset synchronized into its own
       clock.
     - Testbench run ``resets``: a fabric reset at each of 16 phases of a
       weight write, with every cut write found whole or not performed and
       its neighbours unchanged (8 of 16 landed).
   * - R3-1
     - medium
     - The layout had no spare cells, so any logic fix after mask making
       would have needed new base layers.
     - 61 clusters of spare gates and a scan flop, 732 cells, fixed at
       detailed placement, listed with their locations in the hand-off set
       (specification, Floorplan, Spare cells).
     - Detailed placement's reach report (every placed cell within 183 um of
       a cluster), and the whole sign-off of the layout with the spares
       (sign-off run 8).
   * - R3-2
     - medium
     - The flow's timing read up to 0.66 ns more setup slack than the
       sign-off, because its vias had a tenth of the kit's resistance and it
       read one nominal extraction at every corner, so every repair before
       the ECO aimed at wrong figures.
     - The kit's cut resistance, extraction scaled per corner as the sign-off
       scales it, and wire estimates fitted to that extraction, at every
       stage (run record Extraction against the sign-off's).
     - ``make correlate-extraction``: the 200 worst endpoints in func at slow
       within 0.05 ns of the sign-off (worst +0.037 ns in sign-off run 8's
       layout).
   * - R3-3
     - medium
     - Two mutants survived: an inverted ``BIST_MEN`` launch of one weight
       bank, and the forward engine's write enable without reset. No test
       looked at the macro pins outside a run or during a core reset.
     - The SRAM models check that no BIST enable reaches a macro outside an
       MBIST run, and that no macro is enabled during a core reset or
       selected after one before the first burst. The design was not changed.
     - Testbench runs ``bursts`` and ``tap,trst``, mutation check 30 of 30 and
       20 of 20.
   * - R3-4
     - low
     - The crossing entry for ``tap_trst_n`` relied on TRST being released
       while TCK is held, which IEEE 1149.1 does not require.
     - ``tap_tms`` must be high while ``tap_trst_n`` rises, stated in the
       interface specification and the integration notes, and the crossing
       reason restated.
     - Testbench run ``trst``: releases at 11 phases around a ``tap_tck``
       edge with ``tap_tms`` high stay in Test-Logic-Reset with ``IDCODE``,
       and with ``tap_tms`` low behave as the interface specification states.
   * - R3-5
     - low
     - The integration notes and the specification still gave the outline
       and pin positions of an earlier run, and said that no view had been
       handed off.
     - Every figure now names the run that made it, and the hand-off set is
       kept in the repository.
     - Sign-off run 8 and the record check of the release run.
   * - R3-6
     - low
     - The layout picture showed the routing only, so the floorplan could not
       be read against the data flow.
     - A second picture of the placed cells coloured by unit, spares
       included.
     - ``make picture-units`` on the layout of sign-off run 8.
   * - R3-7
     - high
     - A chain could end a clock domain on a synchronizer's first stage fed
       through an inverter, since the stitcher followed only buffers and
       delay cells back from a flop's data input (sign-off run 7, crossings).
     - The stitcher follows inverters too.
     - Sign-off run 8, crossings.
   * - R3-8
     - high
     - No stage timed the scan enable's tree, since every mode holds
       ``scan_enable`` or ``test_mode`` constant: it reached the last scan
       flops 31.4 ns after the port, and the timed shift simulation lost the
       first bit of six chains at slow.
     - Repair times the tree in a flow-only mode to 8.0 ns from the port, and
       the chain description states the tester's timing of ``scan_enable``.
     - ``make check-scan-enable`` (4.6 ns on the final layout, and a failure
       on a copy made late on purpose), ``make sdf-sim``.
   * - R3-9
     - medium
     - The mbist mode held the MBIST controller's enable constant, so the
       half-cycle path into the wrappers' falling-edge launch flops was not
       timed; the timed MBIST simulation at slow found it 76 ps short.
     - Case analysis holds only the wrappers' launch flops.
     - Sign-off run 8, slack in mbist at slow (+0.387 ns), and ``make
       sdf-sim``.
   * - R5-1
     - high
     - The plan named no verification of 1.1. A bench that expects the 1.0
       reset values reads ``CHAN_CFG`` as 0x104 and the IDCODE as 0x20000001
       and fails, and nothing tested the warm restart. A spare miswired so
       that bit 29's second NAND2 takes both inputs from the first would still
       read IDCODE right but hold ``MBIST_STATUS`` bit 29 at 0, which the
       MBIST simulations, with every macro passing, would not see.
     - The plan's Verification paragraph: the bench patch with both
       releases' values from the register map and the ``freeze`` test, the
       equivalence proofs of the 1.1 netlist, the netlist simulations and the
       ECO's own sign-off configuration.
     - Testbench test ``freeze`` of the 1.1 bench; ``make v1_1-equivalence``
       and the sign-off's equiv check; ``make v1_1-equivalence-bad``, which
       wires the miswiring case into a copy of the 1.1 netlist and fails at
       ``tap_tdo`` and ``data_shift[29]``; ``make v1_1-netsim v1_1-sdf-sim``;
       run record Release 1.1 ECO.
   * - R5-2
     - medium
     - A frozen channel's weight pass still writes each weight back. If a
       window write of a restored weight fell between a pass's read and its
       write-back, the pass would overwrite it, and a ``CHAN_CFG`` write could
       overtake a restore still in flight.
     - None in the design: a window access to a macro that a pass uses is
       held until the pass has written its last bin, and the bus serves one
       transfer at a time. The integration notes (Warm restart) now say so,
       and give the outcome of writing ``freeze = 0`` first.
     - Testbench run ``collide`` (weight writes to a frozen channel across
       its pass, each of which survives), and test ``freeze`` of the 1.1
       bench (restore, then unfreeze).
   * - R5-3
     - medium
     - A pattern made for 1.0 that loads or observes ``freeze`` fails on a
       good 1.1 die, since the chain bit now holds the complement, and the
       changed cones capture other values.
     - The specification and the integration notes (Test) require a pattern
       set from each release's own netlist, chosen by reading the IDCODE
       first. No pattern set is delivered for either release.
     - Not covered: there is no pattern generator (listed as open).
   * - R5-4
     - low
     - The plan said that a 1 shifted into a ``chan_freeze`` flop reads as
       ``freeze = 0`` after capture. The function sees it at once, and a
       capture of a write of 1 leaves the flop at 0.
     - The plan and the 1.1 chain description say that the chain bit holds
       NOT ``freeze`` at all times, shifted or captured.
     - The 1.1 chain description in ``handoff_1_1/``.
   * - R5-5
     - low
     - The plan's timing table gave func alone, and hold only at fast. The
       paths from each ``chan_freeze`` Q to the next scan input are shift-mode
       hold paths, and Q now drives a nearby inverter instead of the long
       functional wires, so they switch faster.
     - The ECO stage reports every mode at both corners, setup and hold,
       through every changed pin, the Q to scan input paths among them.
     - ECO stage log, and the sign-off's slack check on 1.1 in every mode at
       both corners (run record Release 1.1 ECO).
   * - R5-6
     - low
     - An MBIST run clears the weights and leaves the channels unfrozen, so
       they adapt from zero again, which is what the change was to avoid.
     - The integration notes tell software to freeze every channel before a
       run started from the bus, and to restore and unfreeze after it.
     - Not covered by a test: it is a software sequence.
   * - R5-7
     - low
     - The plan named a synthesis naming convention and read less as a user
       guide than the requirements' style asks.
     - Reworded.
     - None needed.
   * - R6-1
     - high
     - Without the wire bound at global route, a net that case analysis holds
       constant in every mode (the scan hold of a macro enable) can grow
       past 600 um on its routes unseen by repair. A ``sg13g2_buf_1`` then
       gives about 0.70 ns of slew at 600 um and 0.88 ns at 750 um at slow,
       against the macro pin's 0.5952 ns, which is how 1.0's first sign-off
       failed.
     - The bound stays at detailed placement, and the sign-off's electrical
       check, which reads every net's slew at every corner and found the
       1.0 case, judges the routed 2.0 layout. The plan states both.
     - Sign-off of 2.0, electrical: no pin over its slew limit at slow, typical
       or fast (run record Release 2.0 area recovery).
   * - R6-2
     - medium
     - Slower clock edges from smaller leaves raise the SRAMs' hold
       requirement (about +57 ps on ``A_ADDR`` of the 256x64 macro at a
       0.15 ns clock slew) and clock-to-Q (0.367 to 0.394 ns on
       ``sdfrbpq_1``). A path from a size-4 leaf into a size-16 leaf loses
       about 80 ps of setup. The plan gave no insertion, skew or hold figure.
     - The trials read hold at fast and setup at slow after detailed
       routing, and the plan gives the 2.0 layout's insertion, skew and
       hold. Hold repair after the tree keeps the SRAMs' 0.1 ns margin.
     - ``make v2_0-backend-checks`` (insertion 1.773 ns, skew 0.293 ns) and
       the sign-off's slack check in every mode at both corners.
   * - R6-3
     - medium
     - The measures' figures left a thin margin, one of them was stated for
       1,112 buffers where the record counts 1,198, and the plan did not say
       whether cell area is read from the Liberty or the LEF, which differ by
       about 7,400 um2 on the 1.0 netlist (``sdfrbpq_2`` is 72.576 um2 in
       the Liberty and 65.318 um2 in the LEF).
     - The plan reads area from the layout's cell outlines, as the sign-off
       does, gives each measure's figure from a trial with and without it,
       and gives the 2.0 total. The goal of 928,390 um2 is 4.7 um2 under
       the exact 54% (928,394.7 um2).
     - The goal on cell area in the 2.0 sign-off and ``make
       v2_0-backend-checks`` (utilization).
   * - R6-4
     - medium
     - A grid for 150 um with a cover rule of 145 um adds a cluster at every
       inner grid corner (147.95 um), so the 5 um gap sets the count, and
       coverage was judged before the later stages placed their cells. The
       cluster loses its buffer.
     - Clusters are centred on their sites, and a check of the final layout
       holds every placed cell within 150 um of a cluster's centre. 88
       clusters of nine cells take 1.45% of the placed cells, over the
       specification's about 1% as 1.0's 1.3% was, and two inverters stand in
       for a buffer. Both are stated as they are.
     - ``flow/check_spares.tcl`` in ``make v2_0-backend-checks`` (farthest
       cell 146.7 um), and its failure on a copy without the three clusters
       near the centre (``make v2_0-spares-bad``).
   * - R6-5
     - low
     - A tie cell has no timing arc, so no slew is ever computed on a shared
       tie net, and the plan's claim that the sign-off checks it was empty.
     - The plan says that only fanout and capacitance bound these nets.
     - Sign-off of 2.0, electrical fanout and capacitance.
   * - R6-6
     - low
     - The plan's figures differed from the record: 1,112 against 1,198
       buffers, 19,849 against 19,850 um2 of ties, the clock tree without
       its 182 ``clock_*`` cells, and a "library's 0.09 ns" that no Liberty
       sets.
     - Corrected from the record. The 0.09 ns is the tree builder's own aim.
     - None needed.
   * - R6-7
     - low
     - The plan dropped a repair in placement and detailed placement without
       a figure or a check of its effect.
     - A trial with and without it on the 2.0 netlist: 921,623 um2 against
       912,455 um2, with setup and hold within 10 ps.
     - Run record Release 2.0 area recovery.
   * - R7-1
     - high
     - By the plan's own estimate the gates saved 12.3 mW, which left the
       block at about 91.9 mW against 88.5 mW, and the output stage's share
       was more than its registers draw.
     - The power is judged on the routed layout by the sign-off's power
       check, held as a goal on ``power_mw`` in the 3.0 configuration, with
       the figures by class against 2.0's in the release notes. The goal is
       the specification's, so a miss fails the sign-off.
     - Sign-off run 21, power and goals: 85.58 mW (86.24 mW in trial 3,
       the first routed one, run record Release 3.0 power recovery).
   * - R7-2
     - high
     - A falling-edge gate's enable has half a cycle less the gate's clock
       lead from the trunk, about 2.5 ns at slow, where 2.0's launch words had
       the whole half cycle. A late enable leaves the launch words unloaded
       for an access, which writes the wrong word without any error.
     - The plan gives the budget. The timer checks every gate's enable in
       every mode at both corners.
     - Sign-off run 21, timing and slack, the clock-gating checks in every
       scene: setup +0.788 ns at slow (shift +0.865 ns), hold +0.079 ns at
       fast. Trial 2's BIST gate missed by 0.12 ns (run record
       Release 3.0 power recovery).
   * - R7-3
     - medium
     - The BIST launch gates' copy of the run flag only moves the long path
       from the MBIST controller if the copy sits in each bank, and a copy
       behind the controller's own gate would keep the gates open after a
       run.
     - The copy is each wrapper's 2.0 ``bist_enable_launch``, on the free
       clock with a clear, so the path to it is 2.0's. The controller raises
       the flag two cycles before its first access and drops it a cycle after
       its last.
     - The testbench's MBIST tests from the TAP and from the bus on the 3.0
       RTL, the MBIST netlist simulations of the final netlist with and
       without delays, and the sign-off's timing.
   * - R7-4
     - high
     - Read as dropping the clears of up to 3,020 registers, the plan would
       leave the output queue and the response stale or unknown after a core
       reset.
     - The gated registers are data words without a reset in 2.0 as in 3.0,
       and no port or register-map value reads one before its first load. The
       plan says so.
     - The testbench's reset tests on the 3.0 RTL, and the reset netlist
       simulation from X (``make v3_0-netsim``).
   * - R7-5
     - medium
     - A valid flag inside a gated group could never clear itself once its
       gate closed, and a loader stage would never drain.
     - The valid flags, pointers, counters and state registers stay on the
       free clock with their clears. The plan says so.
     - The testbench's workload and traffic tests on the 3.0 RTL, and the
       equivalence proof of the final netlist against the 3.0 RTL.
   * - R7-6
     - medium
     - With the load multiplexers gone, a group whose registers load in
       different states (the weight check) would load every register in
       every state of the union.
     - Each register keeps its own 2.0 condition behind a gate whose enable
       is the union. Only groups with one condition lose their multiplexers.
     - The testbench's weight-write tests on the 3.0 RTL, and the equivalence
       proof of the final netlist against the 3.0 RTL.
   * - R7-7
     - low
     - The sample gate takes ``in_ready`` alone, so it clocks whenever the
       input is ready, whether or not a sample arrives.
     - Kept: ``in_ready`` is high in 10% of the workload's cycles, and every
       reader qualifies the words with the accept.
     - Run record Release 3.0 power recovery, input stage by unit.
   * - R7-8
     - medium
     - Gates on the trunk part the gated and free clocks early, which costs
       common-path credit and can cost insertion, skew and hold buffers.
     - The release holds 3.0 ns of insertion, 0.6 ns of skew and 10% of hold
       buffers at every register, those behind gates included.
     - ``make v3_0-backend-checks``: ``core_clk`` 2.222 ns of insertion and
       0.435 ns of skew at slow, hold buffers 1.11%. Sign-off run 21 clocks:
       1.844 ns and 0.414 ns.
   * - R7-9
     - medium
     - The response and the captured access cross to and from the bus clock.
       A load between the response and its acknowledge would give the bus a
       mix of old and new bits.
     - Each crossing word's gate enable is exactly its 2.0 load condition:
       ``accept`` after the synchronized request, and the EXECUTE state or
       the window's end, both on the core side before the acknowledge.
     - The sign-off's crossings check, and the testbench's bus tests on the
       3.0 RTL.
   * - R7-10
     - medium
     - The plan left the capture scheme, the pattern generator's model of the
       gates and the lost observation of the two test-mode gates' enables
       unsaid.
     - The plan states that a scan flop behind a closed gate keeps its value
       in capture, what a pattern generator must model, and that the weight
       unit's and the MBIST controller's gate enables are not observed. No
       pattern set is part of the release, which stays an open item.
     - Not covered: no pattern set exists for any release.
   * - R7-11
     - low
     - A gated register between free ones in a chain crosses the branch
       twice, and each crossing may need hold buffers in shift.
     - Shift mode is timed at fast for hold and repaired, as in 2.0.
     - Sign-off of 3.0 in shift mode at fast, the hold-buffer check, and the
       shift simulations with the delays of slow and fast.
   * - R7-12
     - low
     - ``test_mode`` enters the weight unit's and the MBIST controller's gates
       unsynchronized, so leaving test mode with the core clock running can
       cut a pulse.
     - As in 2.0: the test set-up pulses the resets after a test. The plan
       says so.
     - Not covered by a test: it is a tester sequence.
   * - R7-13
     - medium
     - An MBIST run started from the bus in function would fail if a register
       of a BIST path sat behind the weight unit's gate.
     - No BIST path register is behind that gate. The plan says so.
     - The testbench's MBIST test started from the bus in mid-traffic on the
       3.0 RTL.
   * - R7-14
     - medium
     - The workload runs 906 cycles a block without bus traffic or MBIST, and
       the sign-off weights the macros' clock power by their pins' duties one
       by one.
     - The plan states the workload and the method. A netlist run of the
       workload with the macros' states counted together put the macros'
       clock pins at 38.8 mW against 32.8 mW in release 2.0, which the
       release notes list.
     - Run record Release 3.0 power recovery.
   * - R7-15
     - medium
     - Nothing proves 3.0 equal to 2.0 at the ports, because the launch words
       and the input stage's words now differ by design.
     - Listed as a weakness. The 3.0 netlist is proved equal to the 3.0 RTL,
       and the 3.0 RTL passes the locked bench with the 3.0 register package.
     - ``make v3_0-equivalence``, and sign-off run 21's bench, coverage and
       mutants on the 3.0 RTL. Two mutants survive the locked bench (an
       inverted test enable, the BIST gate without ``test_mode``), and the
       wrapper's unit test ``make v3_0-gating-test`` kills both. Against the
       2.0 RTL the proof fails on 1,573 points, as it must.
   * - R7-16
     - low
     - A tree-stage inverter in front of a falling-edge gate could leave the
       netlist's clock polarity unlike the RTL's.
     - The inversion is in the RTL wrapper, and the tree only moves the gate
       onto an inverter of its own on the trunk.
     - ``make v3_0-equivalence`` on the final netlist.
   * - R7-17
     - low
     - The IDCODE change is seen at the TAP, and the version field's meaning
       was not stated.
     - The version field counts the releases (4 for 3.0). The plan speaks of
       port values other than the IDCODE.
     - The testbench's TAP test with the 3.0 register package, and
       ``make v3_0-equivalence-bad`` (a copy of the RTL with 2.0's IDCODE
       fails at ``u_tap.data_shift[28]`` to ``[30]``).
   * - R7-18
     - low
     - The spare flops stay on the free clock (about 0.4 mW), and no spare
       clock gate is added for an ECO on a gate.
     - Stated as they are: the clusters hold a buffer, a NAND2, a NOR2 and a
       flop, 510 cells or 0.99% of the placed cells.
     - ``flow/check_spares.tcl`` in ``make v3_0-backend-checks`` (farthest
       cell 147.9 um).
   * - R7-19
     - low
     - The 3.0 RTL is a patch in ``eco/`` on an architecture change.
     - As the release procedure asks: ``rtl/`` stays as released, and each
       release's RTL is the base with its patches.
     - The clean-clone ``make signoff`` of all four releases.
   * - R8-1
     - medium
     - The plan gave a falling-edge gate's enable about 1.96 ns and said the
       enables need 1.25 to 1.77 ns, but the placed 4.0 netlist had an enable
       of 2.23 ns with a 0.30 ns setup. Timed with ideal clocks it showed
       +0.407 ns; with the gate's real lead of 0.75 ns it would miss by about
       0.34 ns. The half-cycle launch words (+0.049 ns placed) lose the same
       way.
     - The plan states the budget with the measured lead and that the tree
       stage's repair, which times the real lead, closes these paths.
       Giving the gates an expected latency before the tree was not done;
       the reliance on the repair is listed as a weakness.
     - Timing record of the final layout: worst gate enable 1.39 ns, +0.616
       ns; half-cycle launch words +0.597 ns; sign-off run 24 setup at slow.
   * - R8-2
     - medium
     - The tap moves each SRAM's clock about 0.35 ns earlier, which every
       path into the SRAM loses, but the record had no class for those paths
       and the plan quoted a 1.27 ns figure that the record did not show.
       The endpoints that failed between the tap and its repair were not
       named.
     - The record gains the class of launch words into SRAM inputs and
       reports it on every layout: +1.269 ns on 3.0's layout, +1.058 ns on
       4.0's final layout. The tap stage fails unless every SRAM leaves its
       branch.
     - ``make v4_0-timing-record``; sign-off run 24 slack in all four modes
       at three corners.
   * - R8-3
     - medium
     - Hold at fast, skew and the hold buffers rested on single figures
       from the routed trial, with no mode or corner named, and the skew
       margin was 62 ps.
     - The release notes give hold per mode and corner from the sign-off,
       the clock check on the final layout and the hold-buffer share.
     - Sign-off run 24: hold +0.086 ns at fast in every mode; ``make
       v4_0-backend-checks``: skew 0.535 ns, insertion 2.293 ns, hold
       buffers 798 cells, 0.94%.
   * - R8-4
     - high
     - If the bench ran at 3.0's 7.353 ns, the timed MBIST run, the workload
       and the power would all be at 136 MHz, and the power goal would pass
       near 85.6 mW untested.
     - The 4.0 design description sets core_clk to 6.25 ns, which the
       sign-off passes to every bench run, and the netlist benches take the
       period as a define. The sign-off's power check compares the
       workload's period with the mode's.
     - Sign-off run 24 power (period/core_clk: 6.25 ns), 102.62 mW; the
       timed MBIST logs print a 6.250 ns period.
   * - R8-5
     - low
     - IR at 1.25 times the goal power draws 23.5% more current than 3.0 on
       the same grid; the plan gave no figure.
     - The sign-off's IR figures are given: 3.0's 0.31% scales to about
       0.39% at 1.25 times, well inside 2%.
     - Sign-off run 24 ir: 0.366% on VSS at the workload; ``make
       v4_0-mbist``: 0.359% at 98.89 mW over the March run.
   * - R8-6
     - low
     - The plan's crossing figure (+0.092 ns) was a core-clock path inside
       the register file, no crossing slack was recorded, and the
       synchronizers' resolution time falls by 1.1 ns with no MTBF figure.
     - The record gains two crossing classes (into and out of core_clk),
       with at least 2.78 ns on the final layout. No MTBF is computed, since
       the kit gives no metastability data; it stays open.
     - ``make v4_0-timing-record``; sign-off run 24 crossings and
       constrained.
   * - R8-7
     - low
     - "1.25 MS/s in each of 128 channels" would be 160 MS/s.
     - A polarization carries 10 MS/s, eight channels at 1.25 MS/s.
     - Specification, Release 4.0, Latency and throughput.
   * - R8-8
     - medium
     - Sign-off timing had run on 3.0's layout only, the extraction
       agreement predated the taps' clock wires, and area and power of the
       routed trial were estimates.
     - The whole sign-off ran on the 4.0 final layout, and the extraction
       check on it.
     - Sign-off run 24 (SIGNOFF PASS, 917,390 um2, 102.62 mW); ``make
       v4_0-correlate-extraction``: worst +0.000 ns on the 200 worst
       endpoints.
   * - R9-1
     - high
     - The plan counted the SRAM lead twice. The floorplan record's B3 was
       timed with the SRAM clock pins already 0.2 ns ahead in the expected
       latency, and still missed by 0.441 ns on 264 read paths, 0.265 ns
       worse than the staggered placement, not 0.085 ns. The lead can grow
       only to about 0.28 ns before the skew reaches 0.6 ns.
     - The plan states that the lead is already in the placed figure and
       that the rest of the read paths close by repair on the real clocks
       and in the ECO rounds. A first routing at 0.2 ns of lead, with the
       SRAMs 0.05 to 0.08 ns behind their target, left ``u_fwd_bank_0``'s
       reads 0.016 ns short after three ECO rounds, so the lead is 0.25 ns
       and a tap may take a buffer stage ahead of it to come nearer its
       target. The tree script reports each SRAM against its target and the
       skew.
     - The tree stage's report; the own clock check and the sign-off's
       timing of the final layout (release notes of 5.0).
   * - R9-2
     - high
     - ``u_mbist.bist_enable`` reaches the falling-edge launch words of all
       14 wrappers in half a cycle, up to 1.8 mm away: -0.734 ns in mbist at
       placement, -1.33 ns after the tree, where repair gave up on every path
       because of it. The tree's credit is at most about 0.24 ns.
     - The enable gets repeaters of its own at detailed placement
       (``flow/v5_0/repeaters.tcl``): a root buffer at the driver and a chain
       of ``sg13g2_buf_8`` to each group of loads, one every 350 um, kept
       from repair. No exception is set.
     - Detailed placement: mbist -0.230 ns, the same as func; the sign-off's
       timing of the final layout in the MBIST mode.
   * - R9-3
     - medium
     - Over all 644 rows, 917,390 um2 of cells and the macros fill 52.0%, and
       53% would need more than the cell-area goal allows.
     - The plan states the definition that every release uses: cells and
       macros over the rows' span, which leaves out the 19 rows under the
       grid's bars (625 rows, 4,107,348 um2).
     - ``flow/check_utilization.tcl`` on the final layout, from 53% to 54%.
   * - R9-4
     - medium
     - The record showed B3 only to global route, while every signal pin of
       the turned macros is on Metal2 across a vertical edge, which only
       detailed routing can judge.
     - B3 went on through detailed routing; the release notes give the
       router's violations and the sign-off's routing check.
     - The route stage of release 5.0 and the sign-off's routing and
       antenna checks.
   * - R9-5
     - low
     - The spare rule left a cell 147 um from a centre, and cells that the
       tree, repair and hold buffering add later are not covered; a cell in
       the 31 um gap between two pairs of a column lies over 200 um from the
       clusters along the channels.
     - The added clusters go where any placed cell lies beyond 145 um, so
       cells in a gap get their own. The reach check runs on the final layout.
     - ``flow/check_spares.tcl`` on the final layout, and its failure on a
       copy without the central clusters.
   * - R9-6
     - low
     - The plan quoted the Metal5 tracks over the inner macro at full count
       (1,230 to 1,618) as the tracks at 70%.
     - The plan gives 861 to 1,133 tracks at 70% against 240 to 330 nets.
     - Specification, Release 5.0, Macros and channels.
