Design review
=============

The block's plan was reviewed against the requirements before design work.
Each finding below gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. Findings DR-01
to DR-10 come from the first review of the plan. Findings R2-1 to R2-4 come
from a second reading of the plan, in which nothing was run.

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
     - CI's placed-design check (macros legal and inside the core,
       utilization, shape).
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
     - Scan stitching script, CI's chain check, and the netlist simulation
       ``netsim-scan``, which checks that each chain's latency equals its
       flop count.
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
