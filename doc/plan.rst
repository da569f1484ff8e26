Jalandhar-XPIC specification
============================

Jalandhar-XPIC cancels cross-polar interference for one dual-polarized beam
pair of the payload processor. It sits between the channelizer (west) and the
routing switch (east). It takes 64-sample bursts of H and V samples, forms
128-point overlap-save frames, transforms them, applies a 2x2 canceller per
bin whose cross weights adapt every block, transforms back, and streams the 64
valid samples of each frame to the switch.

The block is flat, in the IHP SG13G2 PDK, clocked at 136 MHz, with 14 SRAM
macros. Port names, registers and TAP instructions are listed in the interface
specification (``doc/interface.rst``). This document fixes the function, the
arithmetic, the schedule, the modes and the floorplan.

Data flow
---------

Eight channels share the block. Each channel delivers one burst per slot of
1,024 core cycles, so the block carries 8.5 MS/s per polarization in all. A
frame passes through five units, and each unit hands it on when it has
finished with it and the next unit has a free buffer. There is no slot timer.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input stage
     - ``xpic_input``
     - accepts a burst, reads the channel's previous 64 samples from the
       overlap buffer, writes the new ones back, loads the 128-point frame into
       a forward bank pair
   * - Forward transform
     - ``xpic_fft`` (``INVERSE = 0``)
     - 128-point radix-2 decimation in frequency, in place, one butterfly per
       cycle
   * - Weight unit
     - ``xpic_weight``
     - computes Y for every bin, writes it to an inverse bank pair, updates the
       two cross weights
   * - Inverse transform
     - ``xpic_fft`` (``INVERSE = 1``)
     - as forward, with conjugate twiddles and its own scaling
   * - Output stage
     - ``xpic_output``
     - drops time samples 0 to 63, rounds and saturates samples 64 to 127,
       streams them
   * - Frame scheduler
     - ``xpic_sched``
     - tracks which bank pair holds which frame and channel, starts each unit
   * - Register file
     - ``xpic_regs``
     - per-channel step and freeze, status, weight window, MBIST control
   * - Bus slave
     - ``xpic_ahb``
     - AHB-Lite on ``fabric_clk``, passes each access to the register file
   * - MBIST controller
     - ``xpic_mbist``
     - March C- on all 14 macros through their BIST ports
   * - TAP
     - ``xpic_tap``
     - IEEE 1149.1 controller on ``tap_tck``

SRAMs, clock gates, synchronizers and reset synchronizers are used only
through the wrappers ``xpic_sram_1p_256x48``, ``xpic_sram_2p_256x32``,
``xpic_sram_1p_256x64``, ``xpic_clock_gate``, ``xpic_sync`` and
``xpic_reset_sync``.

The transform engines do one butterfly per cycle (``BUTTERFLIES = 1``). One
butterfly per cycle already uses all four ports of a bank pair. Two would need
eight port operations per cycle, and the PDK has no two-port macro wider than
32 bits, so the value 2 would need four more banks per engine (22 macros in
place of 14). The value is fixed at 1.

Size
  The plan's estimate was 30,500 placed cells. The first synthesis gave
  43,934 cells (7,157 flops) and 798,198 um2 of cell area with scan flops,
  which is 44% more cells than the estimate in about the planned area of
  0.70 mm2. The weight unit takes 16,478 cells, each transform engine about
  6,700, the input and output stages 2,268 and 1,578, the 14 SRAM wrappers
  about 6,100 together, and the control units about 3,300. The planned size
  is therefore 44,000 cells, and the floorplan is sized from the measured
  area. The run record of the first synthesis lists every unit.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Contents
   * - ``u_ovl_0``, ``u_ovl_1``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - previous 64 samples of each channel, even sample indices in
       ``u_ovl_0`` and odd ones in ``u_ovl_1``, address = channel x 32 +
       index / 2
   * - ``u_fwd_bank_0`` to ``u_fwd_bank_3``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - forward frames, pair A = banks 0 and 1, pair B = banks 2 and 3
   * - ``u_wgt_bank_0`` to ``u_wgt_bank_3``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - w_HV and w_VH of one bin in one word, bank = channel / 2, address =
       (channel mod 2) x 128 + bin
   * - ``u_inv_bank_0`` to ``u_inv_bank_3``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - inverse frames, pairs as forward

Word formats:

.. list-table::
   :header-rows: 1

   * - Memory
     - Bits
   * - overlap word
     - [47:36] H I, [35:24] H Q, [23:12] V I, [11:0] V Q (12-bit two's
       complement)
   * - bank word
     - [31:16] I, [15:0] Q (16-bit two's complement)
   * - weight word
     - [63:48] w_HV I, [47:32] w_HV Q, [31:16] w_VH I, [15:0] w_VH Q

Within a bank pair, point p (7 bits, the position in the in-place array) is
stored in bank parity(p), the XOR of its seven bits, at address
{polarization, p[6:1]}, where polarization is 0 for H and 1 for V. The upper
128 words of each bank are not used. The two points of every radix-2 butterfly
differ in one bit and so lie in different banks.

Every macro input, functional and BIST, is launched from a falling-edge
register inside its wrapper, because the macros' input hold time at the slow
corner (about 1.0 ns on ``DIN`` and 0.85 to 1.0 ns on ``ADDR``) exceeds the
clock-to-output time of a rising-edge flop. A client drives a wrapper input
only from a register, or through one 2:1 or 3:1 multiplexer of registers, so
the half-cycle path into the wrapper carries no other logic. ``DOUT`` is
captured by a rising-edge register in the wrapper. A read issued by a client
in cycle t is performed by the macro at the rising edge of cycle t+1 and its
data is in the wrapper's output register from cycle t+2. The macros' ``A_DLY``
and ``B_DLY`` pins are tied to 1 and their bit masks to all ones.

While ``test_mode`` and ``scan_enable`` are both high, every wrapper holds its
macro's ``MEN`` and ``BIST_MEN`` pins low, so the macros keep their contents
during scan shift and a scan pattern can write a word through the functional
pins and read it back in a later capture. While ``test_mode`` is high the
wrappers also hold ``BIST_EN`` low, so no scan load can change it in the cycle
before a capture access, which the macros forbid.

Arithmetic
----------

All values are two's complement. ``rc(v, n)`` is v / 2^n rounded to the
nearest integer, ties to even (convergent rounding). ``rc(v, 0)`` is v.

Frame load
  The frame of channel c holds the previous burst of c at points 0 to 63 and
  the new burst at points 64 to 127, in natural order. A 12-bit sample x is
  stored as x x 8 (``x << 3``) in both I and Q.

Transform
  Seven stages s = 0 to 6. Stage s pairs point p with p + span, span = 64 >>
  s, for every p whose bit (6 - s) is 0. The twiddle index is j = (p mod
  span) << s. With A at p and B at p + span:

  * S = A + B and D = A - B (complex, 17 bits)
  * A' = rc(S, k_s)
  * B' = rc(D x W_j, 15 + k_s), where the complex product is formed exactly
    (Dr Wr - Di Wi, Dr Wi + Di Wr)

  The twiddle table has 64 entries, W_j = (round(32767 cos(2 pi j / 128)),
  -round(32767 sin(2 pi j / 128))), rounded half away from zero. The inverse
  transform uses the conjugate (the sign of the imaginary part is inverted).
  The scaling bits k_s are 1 for all seven forward stages, and 1, 1, 0, 0, 0,
  0, 0 for inverse stages 0 to 6. After the forward transform bin k of the
  frame lies at point bitrev7(k).

Canceller
  For bin k of channel c, with weights w_HV and w_VH (16 bits, 15 fraction
  bits, so 0x2000 is 0.25):

  * Y_H = X_H + rc(w_HV x X_V, 15)
  * Y_V = X_V + rc(w_VH x X_H, 15)

  The complex products are exact before rounding. Y_H and Y_V are written to
  point k of the inverse bank pair, so the inverse transform sees its input in
  natural order.

Weight update
  The update uses the X and Y of the same bin and block, and the result serves
  the channel's next block. For w_HV:

  * P_V = X_V,I^2 + X_V,Q^2 (unsigned, below 2^30 by the bounds below)
  * if P_V = 0 the weight keeps its value
  * e_V = floor(log2(P_V)), from 0 to 29
  * G = Y_H x conj(X_V) = (Y_H,I X_V,I + Y_H,Q X_V,Q, Y_H,Q X_V,I - Y_H,I
    X_V,Q), exact
  * shift = max(e_V + step_c - 15, 0)
  * delta = (G + 2^(shift-1)) >> shift for shift > 0, and G for shift = 0
    (each component, arithmetic shift)
  * candidate = w_HV - delta (each component, exact, with no truncation
    before the test below)
  * if candidate,I^2 + candidate,Q^2 <= 12288^2 (the disc of radius 0.375),
    w_HV becomes candidate, else w_HV keeps its value

  w_VH is updated likewise with Y_V, X_H and e_H. The quotient
  G / 2^(e_V + step_c) is in weight units, and the weights have 15 fraction
  bits, so the shift is reduced by 15 to land in weight LSBs. The shift is
  not allowed below 0, which slows adaptation on bins whose power is below
  2^(15 - step_c). A frozen channel keeps both weights for every bin. Step and
  freeze are sampled once per block, when the weight unit starts the channel.

Limits of the update
  Each bin sees one sample of X and Y per block, and the update is normalized
  by that block's own power, so the gradient is noisy. When H carries only
  the leak from V, a step of 4 suppresses the leak by more than 20 dB in 32
  blocks. When H also carries a signal of its own, the weight scatters by
  about the square root of 2^-(step+1) of the power ratio. A step of 4 then
  leaves the weight scattered by about 0.25, and you need a step of 10 or
  more and several hundred blocks. The update also decorrelates the two
  outputs rather than separating the sources. With a leak in one direction
  only, the other weight settles at about -conj(a) P_V / (P_H + |a|^2 P_V),
  and with leaks in both directions of equal power w_HV tends to
  -(a + conj(b)). These are properties of the update that the requirements
  fix, and the reference model shows them.

Output
  Time sample n of the frame lies at point bitrev7(n) of the inverse pair
  after the inverse transform. Samples n = 64 to 127 are sent in order as
  ``sat12(rc(y, 1))``, where sat12 limits to -2048 to 2047.

Weight range and scaling
  The cross weights are limited to a disc of radius 0.375. A weight of
  magnitude 0.355 (9 dB isolation) is then reachable at every phase. The
  scaling follows from the largest value each stage can reach for any 12-bit
  input and any weight in the disc:

  .. list-table::
     :header-rows: 1

     * - Point in the chain
       - Bound on magnitude
       - Reason
     * - loaded sample
       - 23,171
       - 16,384 x sqrt(2), a full-scale complex sample (-2,048 in both
         parts) times 8
     * - forward stage outputs
       - 23,171
       - every forward stage halves, and a butterfly at most doubles
     * - Y_H, Y_V
       - 31,860
       - 23,171 x (1 + 0.375)
     * - inverse stages 0 and 1
       - 31,860
       - halved, so at most the largest input
     * - inverse stages 2 to 6
       - 30,369
       - the intermediate values of a decimation-in-frequency inverse are
         normalized partial spectra of the final output, which is at most
         8 x 2,896.3 x (1 + sqrt(128) x 0.375) before the two halvings
     * - y before output rounding
       - 30,369
       - as above, so one fraction bit remains

  Every bound is below 32,767 with margin for rounding, so no stage can
  overflow. The hardware therefore keeps Y and the stage results modulo 2^16,
  with no saturation logic. The reference model checks the bounds at the range limits. With
  zero weights the round trip is not exact, because each stage rounds. The
  model measures the error (see Reference model).

Frame schedule
--------------

Every bank pair holds one frame and is owned by one unit at a time, because
the loader and the engines each need all four ports and the macros have no
collision logic. Frames are numbered in arrival order. Frame f uses forward
pair f mod 2, owned in turn by the loader, the forward engine and the weight
unit, and inverse pair f mod 2, owned in turn by the weight unit, the inverse
engine and the output stage. A pair returns to its first owner only when its
last owner has finished with it. Every unit handles frames in order.

Input stage
  For each input index n the loader writes H and V of point n (old) and point
  n + 64 (new), which lie in different banks, so it uses all four ports of the
  pair. Each overlap macro alternates a read of the old sample and a write of
  the new one, and the even and odd macros are offset by one cycle, so the
  input accepts one sample per cycle. The one exception is a new burst right
  after a short burst that ended on an even index: both samples then need
  ``u_ovl_0`` in consecutive cycles, so the input holds a 4-entry queue and
  the head sample waits one cycle. ``in_ready`` comes from a flop, so it
  cannot see whether the sample now on the port ends a burst. When no
  forward pair is free for the next burst, ``in_ready`` is high in the cycle
  after the 63rd sample of a burst, then alternates low and high until the
  64th sample is taken, and stays low after it. The forward pair returns to
  the loader after the weight unit's last read of X.

Transform engines
  Each stage issues the 64 butterflies of H, then the 64 of V. A stage of one
  polarization therefore starts at least 65 cycles after the previous stage of
  that polarization issued its last butterfly, so a read-to-write latency of
  up to 64 cycles costs no stall. Each cycle reads one point from each bank on
  port A and writes one point to each bank on port B. A frame takes 896
  butterfly cycles and one drain.

Weight unit
  The weight unit handles one bin every two cycles, because each weight macro
  is single-port and alternates the read of a bin's weights with the write of
  an earlier bin's update. It reads X_H[k] and X_V[k] in one cycle from the
  two ports of bank parity(k) of the forward pair, and writes Y_H[k] and Y_V[k]
  to the two ports of bank parity(k) of the inverse pair. Bins go in order 0
  to 127. X and the weights of a bin are read in cycle r, Y is written in
  cycle r + 9 and the updated weights in cycle r + 15, always on the cycle in
  which the weight macro is not read. A frozen channel, or a bin with zero
  power, writes its unchanged weights back. Twelve multipliers serve both
  polarizations on alternate cycles. A pass takes 272 cycles from start to
  done.

Output stage
  The output stage reads H and V of one sample per cycle from the two ports of
  one inverse bank and holds a 4-entry prefetch queue, so it stops and
  restarts with ``out_ready`` without a gap. A read reaches ``out_valid`` 4
  cycles after it is issued. The inverse pair is freed after the last read.

Transform timing
  The engine's read-to-write latency is 7 cycles (address register, macro,
  read register, operands, sum, difference and twiddle, products, complex sum,
  write register). A frame takes 904 cycles from start to done, and 906 per
  frame when frames follow back to back.

Budget
  .. list-table::
     :header-rows: 1

     * - Step
       - Cycles
     * - load of 64 samples
       - 64
     * - forward transform
       - 960 at most
     * - weight unit
       - about 280
     * - inverse transform
       - 960 at most
     * - last input sample to first output, bursts back to back
       - about 2,820 in steady state, 3,100 at worst, against 4,096

  The two engines need 960 of every 1,024 cycles, which meets one block per
  1,024 cycles. A forward pair stays busy for load, transform and weight read
  (about 1,300 cycles), so back-to-back bursts wait for a pair, and
  ``in_ready`` is low meanwhile. The testbench's workload run measures both
  figures.

Bursts
------

``in_first`` marks sample 0 of a burst, and ``in_chan`` is taken with it.
The rules for bursts that break this pattern:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - short burst (``in_first`` before 64 samples)
     - the partial burst is discarded and ``ERRORS.short_burst`` is set. The
       overlap buffer of its channel then holds the samples that arrived at
       their indices and the older samples above them. The new burst starts
       at once
   * - long burst (a sample after the 64th without ``in_first``)
     - the extra samples are accepted and dropped, ``ERRORS.long_burst`` is set
   * - sample without a burst (no ``in_first`` since reset or since the last
       burst ended)
     - accepted and dropped, ``ERRORS.long_burst`` is set
   * - interrupted burst (``in_valid`` low within a burst)
     - normal, the burst continues with the next valid sample
   * - same channel in two consecutive bursts
     - normal, the second burst sees the first as its previous samples and
       the weights that the first block produced

A discarded burst takes no frame number and never reaches the forward
engine.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Drives
   * - ``core_clk``
     - 136 MHz (7.353 ns)
     - all datapath units, ``xpic_regs``, ``xpic_mbist``, all 14 macros
   * - ``fabric_clk``
     - 50 MHz (20 ns)
     - ``xpic_ahb``
   * - ``tap_tck``
     - 20 MHz (50 ns)
     - ``xpic_tap``

The three clocks are asynchronous. Each crossing uses a two-flop
``xpic_sync`` on a request or acknowledge, with its data held stable until the
acknowledge returns. The holding registers of a crossing have no reset.

Each domain has its own reset:

* ``core_rst_n`` is asserted asynchronously and released through
  ``xpic_reset_sync``. The weight unit's clock gate is held open during core
  reset, so its registers take their reset values from the first edge. After release the block writes zeros to the overlap and
  weight macros (256 cycles, all in parallel), and only then raises
  ``in_ready`` and serves weight accesses. No old sample or weight survives a
  core reset. Frames in flight are lost, and the output stage stops at once
  (``out_valid`` falls). While ``core_rst_n`` is low every macro's ``MEN``
  and ``BIST_MEN`` pins are low, and from a core reset until the loader takes
  the first sample of the next burst no forward or inverse bank is selected
  through its functional ports.
* ``fabric_rst_n`` is the bus's HRESETn. The fabric releases it synchronously
  to ``fabric_clk``, so the bus slave uses it without a synchronizer and takes
  a transfer in the first cycle after release. Its release is timed like a
  bus input, with the bus input budget against ``fabric_clk``, so the
  recovery and removal of every bus slave register that it clears are
  checked. Its path into the core domain's reset synchronizer is a crossing,
  bounded to the bus input budget plus one core period.
* ``tap_trst_n`` resets the TAP asynchronously. It returns ``test_mode`` to 0
  and the instruction to ``IDCODE``, and does not stop an MBIST run.
  ``tap_tms`` must be high while ``tap_trst_n`` rises, as IEEE 1149.1
  recommends, so that the controller stays in Test-Logic-Reset whichever
  ``tap_tck`` edge meets the release.

A reset of one domain alone has these effects on the others:

* An AHB access made while the core domain is in reset, or still pending when
  it enters reset, completes with a two-cycle ERROR response. An access that
  the core domain served before ``core_rst_n`` fell can still end with OKAY up
  to three ``fabric_clk`` cycles after the fall.
* Each side of the AHB crossing receives the other side's reset through a
  reset synchronizer of its own clock, and clears its half of the handshake
  only from that synchronized reset. An access either completes intact or is
  not performed, and is never performed twice.
* A fabric reset does not disturb the core's traffic or a weight pass.
* A TAP or fabric reset does not stop an MBIST run. A core reset does.

Bus crossing
  The bus slave passes each access to the register file by a four-phase
  handshake. When the address phase is taken, the address and write flag are
  loaded into holding registers, and the write data is loaded when the request
  is raised. None of these registers has a reset. The register file copies
  them when it takes the request, serves the access, and raises the
  acknowledge with the read data and error flag held stable. The bus slave
  then responds and drops the request, and the register file drops the
  acknowledge when it sees the request low. A new request is raised only after
  the acknowledge has been seen low. Each side learns of the other side's
  reset through a reset synchronizer followed by a two-flop synchronizer in
  its own clock, so a reset pulse of any length is seen, and clears its half
  of the handshake synchronously from that signal.

  .. list-table::
     :header-rows: 1

     * - Reset
       - Outcome
     * - core alone
       - Once it sees the core reset, the bus slave drops the request and ends
         a pending transfer with a two-cycle ERROR, and every transfer while
         it sees the core in reset ends with ERROR. After its reset the
         register file takes no request until it has seen the request line
         low, so a request raised before or during the core reset is never
         performed. A transfer whose address phase ends within the first four
         rising edges of ``fabric_clk`` after ``core_rst_n`` rises still ends
         with ERROR. From the fifth edge it is served.
     * - fabric alone
       - The request falls with the fabric reset. The register file abandons
         an access that it has not yet performed. A weight access already
         handed to the weight unit is completed and its result dropped. No
         request is raised until the core has dropped the acknowledge of
         anything it was still serving. A transfer in the first cycle after
         ``fabric_rst_n`` rises is taken and waits with ``ahb_hreadyout`` low.
     * - both
       - Both halves are cleared, and a transfer made while the core is still
         in reset ends with ERROR. A transfer within the first four
         ``fabric_clk`` edges after ``core_rst_n`` rises may end with ERROR or
         be served.

  An access is therefore performed intact or not at all, and never twice.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - 7.353, 20 and 50 ns
     - ``test_mode`` 0, BIST enables 0
   * - ``shift``
     - all three at 40 ns (25 MHz)
     - ``test_mode`` 1, ``scan_enable`` 1
   * - ``capture``
     - 7.353, 20 and 50 ns
     - ``test_mode`` 1, ``scan_enable`` 0
   * - ``mbist``
     - 7.353, 20 and 50 ns
     - ``test_mode`` 0, BIST enables 1

Every mode closes at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
closes at the fast corner too.

Test
----

Scan
  Scan is entered through the TAP. The private instruction ``SCAN_MODE``
  asserts ``test_mode``, which forces clock gates open with ``scan_enable``
  and hands the flops' asynchronous resets to the domain's reset port. The
  TAP's own state register, instruction register and ``test_mode`` register
  are not scanned, because they hold the test set-up during shift and capture.
  Every other flop is scanned, and its scan enable is ``scan_enable`` gated
  with ``test_mode``, so that ``scan_enable`` does nothing in functional
  mode. A shift leaves the functional state undefined, so the core and
  fabric resets must follow before functional use. There are 16 chains (``scan_in[15:0]``,
  ``scan_out[15:0]``), within 2% of each other's length, ordered by placement
  after the first global placement. In every chain the falling-edge flops
  come ahead of the rising-edge flops, so no rising-edge flop feeds a
  falling-edge one, and a lockup latch stands wherever a chain changes clock
  domain. Each ``scan_out`` is gated with ``test_mode``, so it is low in
  functional mode. In shift the tester drives all three clock ports at 25
  MHz.
  At-speed capture pulses ``core_clk`` at 136 MHz. In ``SCAN_MODE`` a pulse
  on ``core_rst_n`` clears the core flops at once, with ``core_clk`` running
  or stopped, and the frames in flight are lost.

MBIST
  The controller runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down
  r1 w0; up r0) on all 14 macros in parallel through their BIST ports at 136
  MHz, on port A and then port B of each two-port macro. It records for each
  macro a fail flag and the first failing address and port. A run takes
  5,126 cycles from the rise of the BIST enables, against a limit of 40,000.

  A run starts from the TAP (``MBIST_CTRL``) or from AHB (``MBIST_CTRL``
  register). Starts from both sources merge into one request in the core
  domain, and a start during a run or while one is waiting is ignored and
  flagged. A start is taken at a burst boundary: ``in_ready`` drops, the
  output stage finishes the burst it has begun (it has begun once it has
  issued the first read of the frame), and every other frame in flight is
  discarded. A burst in progress at the input is completed first and then
  discarded, so the start waits while the source stalls within a burst. A
  burst whose ``in_first`` is taken after a start has been accepted, before
  ``in_ready`` falls or by cutting the burst in progress short, is taken whole
  and discarded, and the run waits for it. ``MBIST_STATUS.waiting`` is high
  from the acceptance of a start until the run begins, while the input and the
  output stage finish their bursts. A start during the clear after a core
  reset runs once the clear has ended. When the run begins, the controller
  holds every ``MEN`` low for one cycle, raises the BIST enables, waits one
  quiet cycle (the macros allow no access in the cycle after a ``BIST_EN``
  change), runs, holds every ``BIST_MEN`` low for one cycle, lowers the
  enables, waits one idle cycle, clears the scheduler and raises ``in_ready``.
  The enables are high for 5,123 cycles, and a run takes 5,126 cycles from
  their rise to its end. A run leaves every macro at zero, so the weights
  restart at pass-through and the overlap buffer is empty. Outside a run, and
  unless a scan shift has loaded the wrappers' registers, every macro's
  ``BIST_EN``, ``BIST_MEN``, ``BIST_WEN`` and ``BIST_REN`` pins are low.

Reference model
---------------

``model/xpic_model.py`` is the bit-exact reference of the datapath. Every
value that the hardware holds is a Python integer, and numpy serves only the
float reference and the statistics of the checks. An ``XpicModel`` object
holds the state of the eight channels: the overlap buffer, both cross weights
of every bin, the step and the freeze bit, all at their reset values (zero,
step 4, not frozen) when it is created. ``process_burst(channel, samples)``
takes the 64 samples of a burst as (H I, H Q, V I, V Q), returns the 64
output samples in the same form, and updates the overlap buffer and weights
of the channel. ``discard_burst`` applies a short burst to the overlap buffer.
The model's reset state is that of release 1.0. The testbench's own channel
model takes the reset values of step and freeze from the register package of
the release that it is built for, so in release 1.1 it starts frozen.

Every frame is kept in place as in a bank pair, so the value at index p is
point p. A function set as ``probe`` on the object receives both
polarizations after the load, after each stage and after the canceller, and
you can compare these with a dump of the banks in the RTL. The model raises
an error when a bank value leaves 16 bits.

You run the checks and regenerate the testbench vectors from the top of the
repository:

.. code-block:: sh

   python3 model/check_model.py
   python3 model/gen_cases.py

The checks take about 10 s and exit with a non-zero status when one fails.
Every figure below is printed by ``python3 model/check_model.py``.

Stage bounds
  Check 1 runs 152 frames at the range limits with every weight on the edge
  of the disc: constant corner samples in both polarizations with weights
  that turn V onto H, full-scale tones at one bin, a corner sequence with a
  nearly flat spectrum (98.2% of the limit) under Zadoff-Chu-like weights
  that add all bins in phase at one output sample, and random full-scale and
  corner samples. It then adapts at step 0 for 40 blocks of random corners,
  and no weight leaves the disc. The bound column evaluates the reasons
  given under Weight range and scaling exactly, before rounding to whole
  LSBs.

  .. list-table::
     :header-rows: 1

     * - Point in the chain
       - Largest magnitude
       - Largest part
       - Bound
     * - loaded sample
       - 23,170.5
       - 16,384
       - 23,170.5
     * - forward stages 0 to 3
       - 23,170.5
       - 23,164
       - 23,170.5
     * - forward stage 4
       - 23,170.5
       - 21,401
       - 23,170.5
     * - forward stage 5
       - 23,170.5
       - 20,989
       - 23,170.5
     * - forward stage 6
       - 23,170.5
       - 20,850
       - 23,170.5
     * - Y_H, Y_V
       - 31,859.4
       - 28,670
       - 31,859.4
     * - inverse stage 0
       - 15,929.7
       - 14,329
       - 31,859.4
     * - inverse stage 1
       - 7,964.9
       - 7,154
       - 31,859.4
     * - inverse stage 2
       - 8,362.7
       - 7,113
       - 30,368.6
     * - inverse stage 3
       - 8,860.0
       - 7,869
       - 30,368.6
     * - inverse stage 4
       - 11,939.5
       - 8,746
       - 30,368.6
     * - inverse stage 5
       - 17,967.6
       - 12,705
       - 30,368.6
     * - inverse stage 6 (y)
       - 29,909.2
       - 21,156
       - 30,368.6

  The constant corner frames reach the load, forward and canceller bounds
  exactly, because a corner sample passes the sum path of every butterfly
  without rounding. No part comes closer to 16 bits than 28,670.

Round trip
  Check 2 passes 200 bursts of random samples at each of four levels through
  one frozen channel with zero weights, and compares every output part with
  the same part of the input sample. A level in dBFS is the rms of each part
  relative to 2,048.

  .. list-table::
     :header-rows: 1

     * - Input
       - Error rms (LSB)
       - Peak (LSB)
       - Mean (LSB)
     * - uniform, full scale
       - 1.46
       - 6
       - 0.002
     * - Gaussian, -12 dBFS
       - 1.43
       - 6
       - 0.003
     * - Gaussian, -24 dBFS
       - 1.42
       - 6
       - 0.004
     * - Gaussian, -48 dBFS
       - 1.41
       - 6
       - -0.009
     * - all four
       - 1.43
       - 6
       - 0.000

  The error hardly depends on the level, because it is the rounding noise
  of the stages. Most of it comes from the first inverse stages, whose noise
  the unscaled stages after them amplify. Against the float
  reference (numpy transforms without rounding) with random disc-edge
  weights at -18 dBFS, the model differs by 1.53 LSB rms and 5.5 LSB at
  most. The check fails above 1.5 LSB rms or a peak above 7 LSB.

Convergence
  Check 3 runs one channel at step 4 for 64 blocks. V is complex Gaussian at
  500 LSB rms per part and H = a V, so H carries only the leak. The
  suppression is the leak power divided by the error power of the H output
  (the output less the H signal without leak), summed over the four blocks
  from block N.

  .. list-table::
     :header-rows: 1

     * - Coupling a
       - N = 8 (dB)
       - N = 16 (dB)
       - N = 32 (dB)
       - N = 60 (dB)
       - Mean w_HV at the end
       - Rms of w_HV + a
     * - 0.08 - 0.06j
       - 7.6
       - 14.0
       - 25.3
       - 37.6
       - -0.0792 + 0.0595j
       - 0.0013
     * - 0.35
       - 7.6
       - 14.0
       - 26.9
       - 44.7
       - -0.3486
       - 0.0017
     * - 0.35j
       - 7.6
       - 14.0
       - 26.9
       - 44.8
       - -0.3485j
       - 0.0017

  After N = 32 blocks at step 4 the leak is suppressed by at least 25 dB
  (the check requires 20 dB), and w_HV ends within 0.002 rms of -a. The V
  output changes too. Because H is a copy of V, w_VH runs to the edge of the
  disc along -conj(a), and V is scaled by about 1 - 0.375 \|a\| (an error
  18.3 dB below V at \|a\| = 0.35 and 28.7 dB below it at 0.1).

  These figures hold for a leak alone. With an independent H signal at the
  power of V and \|a\| = 0.1, step 4 does not converge. Each bin sees one
  sample per block, so the update follows the H signal more than the leak.
  w_HV scatters by 0.25 rms around -a, and the error in the H output stays
  7.7 dB above the leak. The check prints this case without judging it.

Testbench vectors
  ``python3 model/gen_cases.py`` writes the files below into
  ``tests/cases``. Each starts with two comment lines and is read with
  ``$readmemh``. A sample word holds {h_i, h_q, v_i, v_q}, 12 bits each,
  as an overlap word does. The sequence starts from a core reset.

  .. list-table::
     :header-rows: 1

     * - File
       - Contents
     * - ``bursts_in.hex``
       - 128 input bursts, channels 0 to 7 in turn, 16 per channel, each a
         channel word and 64 sample words
     * - ``bursts_out.hex``
       - the expected output bursts in the same layout and order
     * - ``channel_config.hex``
       - the ``CHAN_CFG`` value of each channel, written before the first
         burst
     * - ``weights_channel1.hex``
       - the weight window of channel 1 after the last burst, 256 words in
         address order
     * - ``stage_dump.hex``
       - input burst 123 (channel 3) after the load, every stage and the
         canceller, each as H points 0 to 127 then V points 0 to 127

  .. list-table::
     :header-rows: 1

     * - Channel
       - Step
       - Freeze
       - Input
     * - 0
       - 4
       - 0
       - Gaussian V at 500 LSB rms, H only the leak (0.08 - 0.06j) V
     * - 1
       - 4
       - 0
       - Gaussian V at 500 LSB rms, H only the leak 0.35 V
     * - 2
       - 0
       - 0
       - independent Gaussian H and V at 500 LSB rms, leak 0.35j into H
         and 0.1 into V
     * - 3
       - 2
       - 0
       - random corner samples in both polarizations
     * - 4
       - 6
       - 0
       - constant V (127 bins at zero from the second burst on), Gaussian
         H at 400 LSB rms plus the leak 0.2 V
     * - 5
       - 4
       - 0
       - tones at bin 10 in H and bin 40 in V, leak (-0.1 + 0.05j) into H
         and 0.05 into V
     * - 6
       - 8
       - 0
       - Gaussian H and V at 8 LSB rms (shift held at 0), leak 0.3 into H
     * - 7
       - 4
       - 1
       - uniform full-scale samples, zero weights

  Channel 3 saturates 2,029 of its 4,096 output parts, and channel 7
  saturates 2.

Floorplan
---------

The macros stand in two columns of face-to-face pairs, and the logic fills
the central region between them. The upper macro of a pair is placed R0, so
its pins (all on its bottom edge, Metal2) face down, and the lower macro is
placed MX, so its pins face up. The wrappers' registers sit in the channel
between the two macros, and the channel's inner end opens at its full width
onto the central region. No macro is rotated, and every macro has a 5 um
keep-out.

.. list-table::
   :header-rows: 1

   * - Column, north to south
     - Pairs
   * - west (702.83 um wide)
     - ``u_fwd_bank_0`` / ``u_fwd_bank_1``, ``u_ovl_0`` / ``u_ovl_1``,
       ``u_fwd_bank_2`` / ``u_fwd_bank_3``
   * - east (784.48 um wide)
     - ``u_inv_bank_0`` / ``u_inv_bank_1``, ``u_wgt_bank_0`` /
       ``u_wgt_bank_1``, pin corridor, ``u_wgt_bank_2`` /
       ``u_wgt_bank_3``, ``u_inv_bank_2`` / ``u_inv_bank_3``

Each channel is first sized from the nets that it carries at 70% of the
horizontal Metal3 and Metal5 tracks at its mouth, net of the Metal5 straps.
The floorplan script prints the count.

.. list-table::
   :header-rows: 1

   * - Channel
     - Nets
     - Sized height (um)
     - Tracks
   * - each forward and inverse pair
     - 330
     - 109.62
     - 487
   * - overlap pair, with the 54 ``in_*`` pins
     - 294
     - 98.28
     - 436
   * - each weight pair
     - 308
     - 102.06
     - 453
   * - pin corridor (54 ``out_*`` pins on every other track)
     - 54
     - 56.70
     - 251

The core width is the two columns plus the central region, and the central
region follows from 54% utilization of the routed layout at about 1.4:1, with
the 19 rows under the power grid's bars left out. The outline was frozen with
the growth of the cell area from the scan netlist's 795,783 um2 to the
928,278 um2 that a routed layout then measured (16.65%). With 1,284,555 um2 of
macros that gives a core of 2441.76 x 1750.14 um (1.40:1), a central region
954.45 um wide, and a die of 2461.92 x 1772.82 um (4,364,540 um2) with about
10 um for pins on each side, the core edges snapped to the site and row grid.
The specification bounds the die at 4,410,000 um2. In the signed-off layout
(sign-off run 8, run record Closure) the standard cells take 963,889 um2,
the spare cells included, which is 54.87% of the rows. Of the 0.31 points
over the frozen outline's first routed figure (54.56%), the spare cells
take 0.26. A core sized for 54% of this cell area would need a die of about
4,434,000 um2 at 1.4:1, over the bound, so the outline stays as it is.
Pairs stand back to back, 11.34 um apart (their two halos and a row),
because no net runs between them. The east column fills 1,526 um of the core
height at the sized channels, and each column's spare height is then handed
to its channels, each up to 1.5 times its sized height. The east channels end
at 151.20 um (inverse pairs) and 143.64 um (weight pairs), the west ones at
162.54 um and 147.42 um.

Only the pair's own nets may cross a channel's mouth. Every tied pin gets a
tie cell of its own beside it, each channel's scan enables hang behind one
buffer at its mouth, and the buffers that placement and repair add on a
pair's nets join the pair's fence. With these, about 310 nets cross each
east mouth after placement, against 450 to 700 when one tie cell and one
scan enable tree served the whole block and the read data's buffers stood
outside the fences.


Spare cells
  A logic fix after mask making should cost only metal, so the layout holds
  61 clusters of spare cells, placed before detailed placement and fixed
  there. Each cluster holds two inverters (``sg13g2_inv_2``), two NAND2 and
  two NOR2 gates (``sg13g2_nand2_2``, ``sg13g2_nor2_2``), a 2:1 mux
  (``sg13g2_mux2_2``), a scan flop with reset (``sg13g2_sdfrbpq_1``) and a
  buffer (``sg13g2_buf_4``), with every data input tied low through three
  tie-low cells of eight pins each and every output left open. That is the
  usual mix for a patch of a few gates and a register. The flop's clock pin
  is on ``core_clk``, so that the tree already reaches it, and its reset is
  held low. There are 40 clusters on a 4 x 10 grid over the central region
  and 3 along the middle of each of the seven channels, spaced so that no
  point of those areas lies more than 150 um from a cluster's centre. The 732
  cells (10,846 um2, 1.3% of the placed cells) are named
  ``spare_<area>_<n>_<kind>_<i>``, with ``<area>`` either ``core`` or the
  channel's fence name, and ``make views`` lists each with its master and
  location in the hand-off set. In the signed-off layout half of the other
  cells lie within 80 um of a cluster and the farthest within 182 um.

Pins
  ``in_*`` pins lie on the west edge at the outer end of the overlap channel
  and ``out_*`` pins on the east edge at the outer end of the corridor, each
  north to south in the order valid, ready, first, channel, then H I, H Q, V
  I and V Q from the top bit down. The bus, TAP, scan, clock and reset pins
  lie on the south edge of the central region at a 4.32 um pitch, with
  ``core_clk`` at the centre of the central region (x = 1189.92 um). The
  integration notes list the full order.

Power grid
  Metal1 rails feed the rows. Horizontal Metal5 straps of 1.6 um in pairs
  every 30.24 um cross the whole core, including the macros' vertical Metal4
  supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), which macro grids join
  to them. Vertical TopMetal1 straps of 8 um at a 25 um pitch form two
  interdigitated combs: a 24 um VDD bar along the north edge joins every VDD
  strap, and a 30 um VSS bar along the south edge joins every VSS strap. The
  chip's TopMetal2 feeds each rail at five taps on TopMetal1, three along the
  north edge and two along the south edge. The taps that do not land on their
  net's bar land on strap ends over the two transform engines, which draw
  most of the current. The sign-off's static analysis of the routed layout
  at these taps (sign-off run 8) reads 0.41% (4.90 mV) at the workload's
  116.8 mW and 0.41% (4.87 mV) over the MBIST run at 115.3 mW, against 1.6% at the workload power (2% at
  1.25 times it) and 2% during MBIST. The flow's own estimate had read
  1.55% and 1.46% on an earlier placement, with its own activity.

Clock
  ``core_clk`` enters at the south centre, runs north through the central
  region, and branches to the seven channel mouths and the logic, each branch
  with its head buffer at the mouth. It reaches 7,002 clock pins, 44 of them
  on macros and 61 on spare flops, within 3.0 ns of insertion delay and
  0.6 ns of skew. The routed layout of sign-off run 8 reads 1.909 ns and
  0.306 ns on ``core_clk``, and 0.468 ns and 0.017 ns on ``fabric_clk``, at
  the slow corner (``make check-clocks``).

RTL freeze
  The RTL is frozen at commit bf3f922, and the outline above with it. From
  then on an RTL change needs a reason from a report, a review or a failing
  test.


Release 1.1 ECO
---------------

Release 1.1 makes two changes as a metal-only ECO on the routed database of
release 1.0, whose base layers are taken as taped out. Every cell keeps its
master, place and orientation, and the changed logic is made from the spare
cells above and from cells that the change frees. The 1.0 RTL and scripts
stay as they are, so ``make`` rebuilds the 1.0 database first, and the ECO
works on that database.

Changes
  ``CHAN_CFG.freeze`` resets to 1 on every channel in 1.1 (0 in 1.0), so no
  channel adapts after a core reset until software has restored its weights
  and written ``freeze = 0`` (integration notes, Warm restart). The step still
  resets to 4, and a bus write of ``CHAN_CFG`` behaves as in 1.0. The
  IDCODE's version field (bits 31:28) is 2 in 1.1 (``32'h2000_0001``) and 1 in
  1.0 (``32'h1000_0001``). The RTL of 1.1 is the RTL of 1.0 with the patch
  ``eco/rtl_1_1.patch``, which changes the reset value of ``chan_freeze`` and
  the ``IDCODE`` parameter and nothing else.

Changed registers and their cones
  A synthesis of the patched RTL with the script and settings of 1.0 differs
  from the 1.0 netlist at ten registers: ``u_regs.chan_freeze[7:0]`` and
  ``u_tap.data_shift[29:28]``. Their fan-out reaches ``u_regs.bus_read_data[8]``
  and ``u_weight.pass_freeze`` through unchanged logic.

  * ``chan_freeze[c]`` (``core_clk``, reset by the core reset) has as fan-in
    a hold term (its own value while no write hits ``CHAN_CFG[c]``) and a
    write term (``access_write_data[8]`` on a write of ``CHAN_CFG[c]``), and
    as fan-out the read multiplexer of ``bus_read_data[8]``, the 8:1
    multiplexer that loads ``pass_freeze`` at the start of a weight pass, and
    its own hold term.
  * ``data_shift[28]`` and ``data_shift[29]`` (``tap_tck``, no reset) take
    in Capture-DR the IDCODE bit when ``IDCODE`` is the instruction, the
    ``MBIST_STATUS`` bit when that is the instruction, and 0 otherwise, and in
    Shift-DR their neighbour's bit. Their fan-out, the shift path towards
    ``tap_tdo``, does not change.

How each is made on metal
  The spare flops and the block's other flops have a reset and no set, so a
  register that resets to 1 holds its complement, as synthesis already does
  for bit 2 of each step. In 1.1 each ``chan_freeze`` flop holds NOT
  ``freeze``: its reset to 0 reads as
  ``freeze = 1``, its D pin takes the complement of the 1.0 next value, and
  an inverter behind Q drives every functional load. For seven channels
  synthesis drove D through an inverter (``sg13g2_inv_1``) that fed only D.
  That inverter moves behind Q: D takes the inverter's input, the inverter's
  input moves to Q, and the functional loads move to the inverter's output.
  No spare is needed there, and the wires stay within about 20 um of the flop.
  Channel 4 had its inverter merged into an AND-OR gate (``sg13g2_a21o_1``)
  that drives D, so it takes two spare inverters, one in front of D and one
  behind Q.

  For ``data_shift[28]`` synthesis loads the IDCODE bit 1 through the term
  (Capture-DR AND ``select_idcode``) of its capture gate (``sg13g2_a221oi_1``).
  That term's ``select_idcode`` pin moves to a spare tie-low net, so bit 28
  captures 0 under ``IDCODE`` and the ``MBIST_STATUS`` bit as before.
  ``data_shift[29]`` gains the same term: a spare NAND2 forms
  NOT (Capture-DR AND ``select_idcode``) from the two nets that bit 28's gate
  used, a second spare NAND2 combines it with the inverted capture value that
  bit 29's gate took before, and a spare inverter restores the polarity that
  the gate's pin expects.

  The ECO stage (``flow/eco_1_1.tcl``) finds these cells from the changed
  flops' pins, takes the nearest free spare of each kind, makes the
  connections, and routes again only the nets whose pins changed.

Spares taken
  Five of the 732 spares are taken, and 727 stay in the 1.1 spare list.

  .. list-table::
     :header-rows: 1

     * - Spare
       - Serves
       - Distance from the pins that it serves
     * - ``spare_core_7_inv_0``
       - inverter in front of ``chan_freeze[4]``'s D
       - 163.7 um
     * - ``spare_core_6_inv_1``
       - inverter behind ``chan_freeze[4]``'s Q
       - 148.9 um
     * - ``spare_core_2_nand_0``
       - NOT (Capture-DR AND ``select_idcode``)
       - 54.4 um
     * - ``spare_core_2_nand_1``
       - bit 29's capture value OR that term
       - 40.1 um
     * - ``spare_core_2_inv_0``
       - bit 29's capture value, inverted
       - 32.9 um

  The tie-low pin for bit 28 comes from ``spare_core_2_tie_0``, whose net
  keeps serving the spares of cluster 2 that stay free.

Scan
  The chains keep their order, their lengths (446 and 447) and their lockup
  latches, since each scan connection stays on the same Q pin. In 1.1 the
  chain bit of a ``chan_freeze`` flop holds NOT ``freeze`` at all times,
  shifted or captured, as the bit of any register that resets to 1 does, and
  the 1.1 chain description says so. Patterns made for 1.0 therefore fail on
  a good 1.1 die wherever they load or observe ``freeze``, and the changed
  cones differ too: a pattern set must be generated from each release's own
  netlist, and the test program reads the IDCODE through the TAP first to
  choose it. The block delivers no pattern set for either release.
  ``data_shift[28]`` and ``[29]`` keep their polarity. They capture the new
  IDCODE bits in the TAP's Capture-DR. In scan capture the TAP stays in
  Run-Test/Idle, so the term (Capture-DR AND ``select_idcode``) is constant
  there and the new NAND2's inputs are not observable by scan.

Resets, MBIST and crossings
  The core reset clears the ``chan_freeze`` flops as before, so every channel
  reads ``freeze = 1`` from the first read after reset. A write of
  ``CHAN_CFG`` in the first cycle after reset goes through the same write
  term and lands as in 1.0. ``pass_freeze`` still resets to 0, which matters
  only before the first weight pass loads it from ``chan_freeze``. An MBIST
  run clears the weight macros but not ``CHAN_CFG``, so after a run the
  channels keep the freeze state that software left. A ``CHAN_CFG`` write
  during a block takes effect at the channel's next weight pass, as in 1.0.
  Every changed net stays inside its clock domain (``core_clk`` for
  ``chan_freeze``, ``tap_tck`` for ``data_shift``), so no crossing is added or
  changed, and the static crossing from the MBIST fail flags into
  ``data_shift`` keeps its structure.

Timing of the touched paths
  The flow's extraction of the ECO database gives these worst slacks through
  the changed pins at the slow corner (setup) and the fast corner (hold) in
  func, against the same extraction of release 1.0. The ECO stage's log gives
  every mode at both corners, setup and hold, the shift mode's paths from Q
  to the next scan input among them, and the run record Release 1.1 ECO
  quotes them with the sign-off's figures.

  .. list-table::
     :header-rows: 1

     * - Pins
       - Setup 1.0
       - Setup 1.1
       - Hold 1.0
       - Hold 1.1
     * - ``chan_freeze`` D, channels other than 4 (worst)
       - 2.066 ns
       - 2.098 ns
       - 0.266 ns
       - 0.262 ns
     * - ``chan_freeze[4]`` D
       - 2.092 ns
       - 1.733 ns
       - 0.266 ns
       - 0.444 ns
     * - ``chan_freeze`` Q (worst)
       - 3.991 ns
       - 3.917 ns
       - 0.135 ns
       - 0.128 ns
     * - ``data_shift[28]`` D
       - 6.102 ns
       - 6.102 ns
       - 0.255 ns
       - 0.255 ns
     * - ``data_shift[29]`` D
       - 6.219 ns
       - 6.025 ns
       - 0.241 ns
       - 0.241 ns

Masks
  The ECO changes Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4. New
  wires are routed on Metal2 and Metal3 with pin access on Metal1. The old
  wires of six touched nets ran partly on Metal4, and removing them changes
  Metal4 and Via3 as well. Every base layer (from the wells up to the
  contacts), Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are
  unchanged, the power grid among them. The sign-off's frozen check holds
  the ports, pins, pin order, outline, placement, clock tree and base layers
  and those six layers to the 1.0 final layout.

Verification
  The 1.1 testbench is the 1.0 testbench with the patch
  ``eco/bench_1_1.patch``. It expects each release's reset values and IDCODE
  from the register map, and adds a test of the warm restart: every channel
  reads ``freeze = 1`` and step 4 after a core reset, no weight changes while
  the channels stay frozen, a write in the first cycle after reset lands,
  and adaptation starts once software has restored the weights and written
  ``freeze = 0``. The 1.1 final netlist is proved equal to the patched RTL by
  the equivalence tool, with no undecided point, and by the sign-off's
  equivalence check against the synthesis of the patched RTL, which stores
  ``chan_freeze`` inverted too, so the registers pair with the same polarity.
  The netlist simulations of 1.0 (scan shift through every chain, the
  four-state reset run, MBIST through the TAP and the scan write-then-read)
  run on the 1.1 netlist, without delays and with those of both corners. The
  ECO has its own sign-off configuration with the locked limits, a
  ``[frozen]`` table started from the 1.0 final layout and goals of no cell
  added, removed, moved or resized.


Release 2.0
-----------

Release 2.0 has the function of release 1.1 on a new layout that meets the
specification's 54% utilization in release 1.0's outline. Its IDCODE reads
``32'h3000_0001`` (version field 3), so that the chip's test program tells
the three releases apart and picks each one's pattern set. Nothing else in
the function changes. The die, the rows, the macro places and the pins with
their order are those of release 1.0, so the block drops into the chip
without a change to the chip's floorplan or to its routing to the block.

Sources and flow
  The RTL of 2.0 is the RTL of 1.0 with the patches of 1.1 and then
  ``eco/rtl_2_0.patch``, applied to a copy, and the bench is the 1.1 bench
  with ``eco/bench_2_0.patch``, which changes only the register package that
  the register map generates. Synthesis runs the script and settings of 1.0.
  The layout stages of 2.0 run in a work folder of their own under
  ``build/v2_0``, with release 1.0's scripts for the power grid, the scan
  swap, stitching, the ECO rounds and the final stage, and the scripts in
  ``flow/v2_0`` for the floorplan, placement, detailed placement with the
  spares, the clock tree and routing. The 2.0 floorplan takes the core of
  1.0 as it stands (2441.76 x 1750.14 um) instead of deriving it from the
  netlist's area, since the 2.0 netlist is 4,214 um2 larger and the 1.0
  derivation would widen the die by 5.76 um. The 1.0 scripts and their inputs
  do not change, so ``make`` still rebuilds 1.0 and the 1.1 ECO as released.

Where the area went in 1.0
  The run record Cell area of release 1.0 gives the figures, read from the
  cell outlines of the layout database, as the sign-off's cell area is. The
  scan netlist had 795,663 um2 of cells and the routed layout 963,889 um2.
  Of the growth, the clock tree took 52,730 um2: 939 leaves of 37,461 um2,
  most of them ``sg13g2_buf_16`` or ``sg13g2_inv_16`` driving about eight
  clock pins, and 370 inner cells. Tie cells took 19,850 um2 (2,735 cells,
  1,494 of them each on a single macro pin), the 600 um wire bound
  14,824 um2 (1,517 cells, 1,198 of them added on the global routes), the
  buffers and sizes of placement and setup repair 58,685 um2, hold buffers
  4,728 um2 and the spares 10,846 um2.

Measures
  Each measure below addresses one of these causes. The figures are
  measured on trial layouts with one measure taken out at a time (run record
  Release 2.0 area recovery) and judged at global route and after detailed
  routing, with the slow-corner paths and fast-corner hold read.

  .. list-table::
     :header-rows: 1

     * - Measure
       - Cause in 1.0
       - Recovered
       - How timing is held
     * - Clock leaves sized down: after the tree is built, each leaf takes
         the smallest of the 4, 8 and 16 sizes that keeps its registers'
         clock slew under 0.15 ns at slow, and the tree builder aims at
         0.2 ns (``set_max_transition -clock_path``) instead of its own
         0.09 ns
       - The trunk's build sized every cell below it for the largest load
       - 26,600 um2 (trials before and after)
       - Repair of setup and hold after the tree, as in 1.0. The 2.0 layout
         reads 1.773 ns of insertion and 0.293 ns of skew at slow, against
         3.0 ns and 0.6 ns
     * - Tie cells shared: up to eight neighbouring macro pins share one tie
         cell, which repair then leaves alone
       - A tie cell for each macro pin
       - 9,400 um2 (1,296 cells)
       - The pins are constant, so no path is timed. A tie cell has no
         timing arc, so no slew is computed on its net, and the sign-off's
         fanout (at most 8) and capacitance checks bound it
     * - No wire bound at global route: repair on the global routes keeps
         the slew, capacitance and fanout limits but no length bound. The
         600 um bound stays at detailed placement
       - The bound added 1,198 buffers on global routes, most of them on
         nets with slack and slew in hand
       - 13,900 um2 (trial with and without)
       - The bound was set for the nets that case analysis holds constant
         in every mode, whose slew repair does not see. The sign-off's
         electrical check reads the slew of every net at every corner,
         these included, and is the check that found the 1.0 case
     * - Placement and detailed placement take the later stages' tool
         settings, without the repair of nets that neighbours switching
         beside them could disturb
       - No limit of the specification asks for that repair, and the later
         stages of 1.0 already ran without it
       - 9,200 um2 (trial with and without)
       - Setup and hold read within 10 ps of the trial with the repair
     * - Spare clusters placed by coverage: a grid for 150 um, then a
         cluster wherever a placed cell lies over 145 um from every
         cluster centre, each cluster centred on its site, with two
         inverters, two NAND2, a NOR2, a mux and a scan flop
       - The 1.0 grid left cells at the channel mouths up to 182 um from a
         cluster
       - -1,900 um2 (88 clusters, 792 cells against 732)
       - The spares are tied off and fixed before repair, as in 1.0

  Other candidates were judged and not taken. Giving slack beyond the
  target to area in placement and setup repair recovered 4,600 um2 but gave
  up 0.33 ns of setup slack in a trial layout, and the margin against the
  sign-off's extraction needs that slack more. A power-recovery pass of
  repair after the tree changed no cell. The synthesis, the mapping of the
  weight unit's multipliers and the bank multiplexers stay as in 1.0,
  because the layout measures meet the target without them and no report
  gave a reason to change the RTL or its mapping. No macro, spare function,
  limit or exception is cut or loosened. The spare clusters drop the buffer
  and one NOR2 of 1.0's mix, so that 88 clusters take 1.45% of the placed
  cells. Two inverters in series stand in for a buffer.

Targets
  The cells of 2.0, spares included, take at most 928,390 um2 of cell
  outlines, which with the 1,284,555 um2 of macros is 54.0% of the rows'
  span (4,098,055 um2). The 2.0 sign-off configuration holds this as a goal
  on its cell area, and the project's utilization check holds the routed
  layout at 54.0% at most. Every other target of 1.0 holds: every mode
  closes at slow and fast with the locked limits, insertion at most 3.0 ns
  and skew at most 0.6 ns on the core and fabric clocks, hold buffers at
  most 10% of the cell area, static IR within its limits at the workload and
  over the MBIST run, 16 chains within 2% with lockup latches, and the
  netlist simulations with and without delays. Every placed cell lies
  within 150 um of a spare cluster's centre on the final layout
  (``flow/check_spares.tcl``). The sign-off's frozen check holds the ports,
  pins, pin order and outline to the 1.0 final layout.

Release 3.0
-----------

Release 3.0 has the function of release 2.0 with clock gates in front of the
registers that idle through most of the workload, on a new layout in release
1.0's outline, so that the block draws at least 15% less than 2.0's 104.2 mW
at the workload. Its IDCODE reads ``32'h4000_0001`` (version field 4). No
value at the ports or in the register map changes. The die, the rows, the
macro places and the pins with their order are those of 1.0 and 2.0.

Sources and flow
  The RTL of 3.0 is the RTL of 2.0 with ``eco/rtl_3_0.patch``, and the bench
  is the 2.0 bench with ``eco/bench_3_0.patch``, which changes only the
  register package. Synthesis runs the script and settings of 1.0, which keep
  instantiated clock gates. The layout stages run under ``build/v3_0`` with
  the scripts of 2.0 for every stage but the clock tree, whose 3.0 copy in
  ``flow/v3_0`` puts the clock gates on the trunk (below).

Where the power went in 2.0
  The run record Power of release 2.0 gives the figures. Of 104.2 mW, the
  macros take 34.9 mW for accesses that the transforms all use, the
  registers 37.4 mW, 26.8 mW of it at their clock pins, the clock tree
  16.5 mW and the logic 14.9 mW. The bank wrappers, the input and output
  stages and the register file hold 3,600 registers whose clock pins draw
  15.7 mW while their values change in 1% to 9% of the cycles. The weight
  unit already has a gate, open in 30% of the cycles, and the transforms are
  busy in 99% of them.

Why gates in the RTL
  Synthesis does not infer gates here. Every core register's asynchronous
  clear comes from the reset synchronizer through the scan bypass
  (``test_mode`` selects the port), and synthesis keeps the multiplexer of
  any enable behind such a clear: a trial with inference on release 2.0's
  RTL turned 234 bits into gates, against 2,296 with the bypass taken out.
  The RTL therefore gains gates behind the clock-gate wrapper ``xpic_clock_gate``
  (``sg13g2_slgcp_1``), each for a group of registers that load together.
  Where a group loads under one condition, its registers lose their load
  multiplexers, since the gate does the holding. Where a group's registers
  load in different states (the weight check and the response), the gate's
  enable is the union of their 2.0 conditions, and each register keeps its
  own condition behind the gate. Where a register loaded on every cycle in
  2.0 (the launch words and the input stage's pipeline), its gate's enable is
  the condition under which a reader uses it, so its value differs from
  2.0's only in cycles in which nothing reads it. Every other register keeps
  its 2.0 load condition exactly. The gated registers are data words, none of
  which had a reset in 2.0 either. The valid flags, pointers, counters and
  state registers that make the enables stay on the free clock with their
  clears.

Gates
  .. list-table::
     :header-rows: 1

     * - Group
       - Gates
       - Registers a gate
       - Enable
       - Edge
     * - Read word of each two-port bank port (forward, inverse)
       - 16
       - 32
       - the port's read in flight (``a_read_pending``, ``b_read_pending``)
       - rising
     * - Launch words of each two-port bank port: address and write data
       - 16
       - 40
       - the port's enable (``a_enable``, ``b_enable``)
       - falling
     * - BIST launch words of each two-port bank
       - 8
       - 10
       - the falling-edge copy of the BIST run flag (``bist_enable_launch``),
         or ``test_mode``
       - falling
     * - Read word, launch words and BIST launch words of each weight bank
       - 12
       - 64, 74, 9
       - read in flight, enable, BIST run flag copy or ``test_mode``
       - rising, falling, falling
     * - Read word, launch words and BIST launch words of each overlap bank
       - 6
       - 48, 56, 9
       - read in flight, enable, BIST run flag copy or ``test_mode``
       - rising, falling, falling
     * - Input stage: sample words, four queue entries, three loader
         stages, the load words
       - 9
       - 52, 58 each, 58 each, 164
       - ``in_ready``; the entry's write; ``issue`` and the stage flags;
         ``stage_valid[3]``
       - rising
     * - Output stage: four queue entries
       - 4
       - 52
       - the entry's write (``push`` at its pointer)
       - rising
     * - Register file: captured access, weight check, response
       - 3
       - 49, 62, 33
       - ``accept``; the MAGNITUDE and ACCUMULATE states; the EXECUTE state
         and the window's end
       - rising

  The 74 gates hold 3,020 registers, 42% of the block's. With the weight
  unit's and the MBIST controller's gates the block has 76. By the record's
  clock energy of 36 fJ a cycle, the gates should save about 11 mW at the
  registers' clock pins and 2 mW in the tree below them: read words 2.3 mW,
  launch words 3.9 mW, input stage 2.9 mW, output stage 0.9 mW, register
  file 0.7 mW, and the gates' own clock pins cost 0.7 mW back. That alone
  would leave about 91.9 mW, so the goal rests on the tree below the gates
  and is judged on the routed layout. Sign-off run 21 measured 18.6 mW less
  than 2.0: 11.8 mW at the registers, 5.3 mW in the tree, 1.0 mW in the
  macros, whose pins now hold still while idle, and 0.7 mW in the logic,
  with 0.25 mW for the gates. The transforms, whose banks are busy in 99% of
  the cycles, get no gate, and the weight unit keeps its single gate.

  The BIST launch gates take the falling-edge copy of the run flag, not the
  flag itself. The copy is each wrapper's ``bist_enable_launch``, a 2.0
  register on the free clock with a clear, so the path from the controller
  to it is 2.0's, and the path from the copy to the gate stays inside the
  wrapper. The flag itself runs from the MBIST controller to all 14 banks and
  missed the gate's half cycle by 0.12 ns at slow in trial 2 of the run
  record. In capture the copy is held low, so these gates also open while
  ``test_mode`` is high, or a chain that ends on a BIST word would leave its
  scan output untimed, as sign-off run 20 found. The
  controller raises the flag two cycles before its first access and drops it
  a cycle after its last, so the words still load at every falling edge on
  which an access is launched. The MBIST runs of the testbench and of the
  netlist simulations cover this.

Clock tree
  A gate's own tree is built first. The gate then hangs on the trunk, not on
  a branch's leaves, so that the trunk's build balances the gate's tree with
  the branches: at the leaves, the gated registers came 0.75 ns after the
  rest in trial 1 of the run record. Each falling-edge gate gets an
  inverter of its own beside it on the trunk. The placer puts each gate
  among its registers.
  The inversion of a falling-edge gate's clock is in the RTL (the wrapper's
  ``clk_inverted``), so the netlist and the RTL agree on every gate's
  polarity, and the equivalence proof of the final netlist covers the
  tree's inverters.

Enable timing
  Each gate's latch holds the enable while its clock is high, and the timer
  checks the enable's setup and hold at the gate (the clock-gating check) in
  every mode at both corners, with the locked limits. A rising-edge gate has
  the full cycle, less the gate's clock lead of about 0.9 ns, since its
  clock comes from the trunk. A falling-edge gate has half a cycle from the
  rising edge, less the same lead, so about 2.5 ns at slow, where the launch
  words' data pins had the half cycle without the lead in 2.0. Every enable
  is the output of a rising-edge register or a few gates behind registers of
  the same clock, so none crosses a clock domain. The sample gate's enable,
  ``in_ready``, is a register of the input stage, high in 10% of the
  workload's cycles.

Test
  Every new gate takes ``scan_hold`` (``test_mode`` and ``scan_enable``) as
  its test enable, so it is open through every shift, and the chains shift
  as in 2.0. In capture, ``scan_enable`` is low and each gate follows its
  functional enable, so the enable logic is tested and a register behind a
  closed gate keeps its shifted value, as pattern generation must model. The
  weight unit's and the MBIST controller's gates stay open through all of
  test mode, as in 2.0. The chains are stitched by clock and edge, as
  before: a gated register is a ``core_clk`` register, so the gates add no
  lockup latch, and the skew between gated and free neighbours in a chain is
  timed in shift mode and repaired for hold. MBIST runs in function, started
  from the TAP or from the bus: the read and launch gates follow the BIST
  reads and accesses through the wrappers' own decode, and no register of a
  BIST path sits behind the weight unit's gate. No pattern set is part of
  this release. Pattern generation must model the gates, their latches and,
  for a falling-edge gate, that its enable comes from the rising-edge
  registers captured in the same pulse. The enables of the weight unit's and
  the MBIST controller's gates are not observed in capture, because those
  gates stay open through test mode.

Reset and mode changes
  No gated register has a reset, in 3.0 or in 2.0. Every enable is low while
  the core reset is asserted, because the registers that make it reset to
  idle, so the gates are closed through reset and open again with the first
  access after it. A register behind a gate never needs an edge to take a
  reset value, and no port or register-map value reads a gated word before
  its first load after reset. A change between function and test mode
  changes ``test_mode`` through the TAP while ``scan_enable`` is low, so a
  new gate's test enable rises only when the tester raises ``scan_enable``
  for a shift. ``test_mode`` comes from the TAP's clock and enters the weight
  unit's and the MBIST controller's gates unsynchronized, as in 2.0, so the
  test set-up pulses the resets after a test before functional use.

Targets
  The 3.0 sign-off configuration holds the workload power at 88.5 mW at most
  as a goal on ``power_mw``, and the cell area at 928,390 um2 at most, with
  the frozen outline, pins and pin order of 1.0. Every other target of 2.0
  holds, the clock insertion and skew measured at every register, those
  behind gates included. The spares take about 1% of the cells, with a
  buffer in every cluster, and every placed cell lies within 150 um of a
  cluster's centre. A cluster holds a buffer, a NAND2, a NOR2 and a scan
  flop with their ties. The spare flops stay on the free clock, as in 2.0,
  and no spare clock gate is added.

The workload
  The power figure is the testbench's sustained workload: 80 bursts back to
  back at 906 cycles a block, against the 1,024 cycles that the channel rate
  allows, without bus traffic and without MBIST. At the channel rate the
  transforms idle in about 12% more of the cycles, so the figure is the
  upper one for this traffic. The sign-off computes the macros' clock power
  from the duties of their enable, read and write pins taken one by one.

Operand isolation
  Gating the arithmetic's inputs is not taken. The logic draws 14.9 mW, most
  of it in the transforms' multipliers, and the transforms are busy in 99%
  of the workload's cycles.

Release 4.0
-----------

Release 4.0 is the 160 MHz speed grade: release 3.0's function and clock
gates at a core period of 6.25 ns (128 times a 1.25 MS/s channel rate, so
10 MS/s a polarization), on a new layout in release 1.0's outline, as a
drop-in part with 1.0's die, rows, macro places, pins and pin order. Its
IDCODE reads ``32'h5000_0001`` (version field 5). No other value at the
ports or in the register map changes. The 136 MHz releases stay as released.

Sources and flow
  The RTL of 4.0 is the RTL of 3.0 with ``eco/rtl_4_0.patch``, which changes
  only the IDCODE: the timing record below found no path whose fix needs the
  RTL. The bench is 3.0's with ``eco/bench_4_0.patch``, which changes only
  the register package. The constraints are their own files in
  ``constraints/v4_0`` (core_clk at 6.25 ns with 0.1875 ns of setup
  uncertainty, and every bound of one core period at 6.25 ns, the crossing
  of ``fabric_rst_n`` at 11 ns plus one core period); release 1.0's
  electrical, port, shift and scan-enable constraints serve unchanged, since
  their figures are in nanoseconds or at the shift period. Synthesis and the
  layout stages run in a work folder under ``build/v4_0`` whose constraints
  are 4.0's, with the scripts of 3.0 for every stage. The clock tree stage
  runs 3.0's script and then moves the SRAMs' clock pins (below); that step
  is ``flow/v4_0/cts.tcl``, which sources 3.0's script rather than copying
  it. Synthesis and the layout stages up to the repair rounds read the
  constraints as the layout was built (``constraints/v4_0/as_built``), in
  which ``fabric_rst_n`` is bounded as an asynchronous reset, so that the
  layout rebuilds unchanged. The final stage, the hand-off views, the own
  checks and the sign-off read the current constraints, which time its
  release against ``fabric_clk``.

The timing record at 6.25 ns
  The run record Timing of release 4.0 holds two runs at the slow corner in
  every mode: release 3.0's final layout timed with 4.0's constraints, and
  3.0's RTL synthesized, placed and repaired for 6.25 ns with its scan flops,
  gates, derates and uncertainty. Shift closes in both (+0.815 ns and
  +1.036 ns). In the three at-speed modes:

  .. list-table::
     :header-rows: 1

     * - Class
       - 3.0 layout at 6.25 ns
       - 4.0 placed, ideal clocks
     * - SRAM DOUT into its read register
       - 83 endpoints, worst -0.210 ns
       - 17 endpoints, worst -0.356 ns
     * - Weight unit's update
       - 10 endpoints, worst -0.174 ns
       - met, +0.063 ns
     * - Transforms' butterflies
       - met, +0.071 ns
       - 23 endpoints, worst -0.237 ns
     * - Clock gate enables (falling-edge gates worst)
       - met, +0.269 ns
       - met, +0.407 ns
     * - Half cycle into falling-edge launch registers
       - met, +0.430 ns
       - met, +0.049 ns
     * - Bus side and crossings
       - met, +0.092 ns
       - met, +0.273 ns
     * - Stream inputs, outputs
       - met, +0.785 ns, +1.194 ns
       - met, +0.390 ns, +0.481 ns

Floor of the read path
  The kit's slow views give 5.31 ns from an SRAM's clock to DOUT at a
  0.06 ns clock slew and 10 fF (5.20 ns for the 256x64 part), 5.58 ns with
  the 5% late derate. With the scan flop's setup of 0.32 to 0.35 ns and the
  uncertainty of 0.1875 ns, 6.09 ns of the 6.25 ns are spent before any
  wire, buffer or clock skew. In 3.0's tree an SRAM hangs on the leaves of
  its channel's branch, while its read registers sit behind the read gate's
  tree on the trunk, so the SRAM is clocked 0.20 to 0.29 ns after them, and
  that alone takes the path below zero.

Fix of the read path: the SRAM clock tap
  After 3.0's tree is built and repaired, each SRAM's clock pins leave their
  branch and move to a buffer of their own (``clock_sram_*``, a
  ``sg13g2_buf_8`` beside the branch's head) on the trunk net that feeds the
  head. The SRAM then skips the head and the branch's two or three levels
  and is clocked about 0.3 ns earlier, ahead of its read registers. The
  buffers and inverters of the branches that drove only SRAM pins are taken
  out, and setup and hold are repaired again. The cost falls on the paths
  into the SRAM, which are half-cycle paths from its falling-edge launch
  words with at least 1.27 ns of slack on release 3.0's layout at 6.25 ns
  (the record's class of launch words into SRAM inputs), and on the clock's
  spread: an SRAM becomes the earliest sink, and the skew over registers and
  SRAM pins must stay within 0.6 ns. Hold into the read registers loses the
  same 0.3 ns, against the fast view's 1.89 ns from clock to DOUT. Expected
  gain: about 0.3 ns on every read path.

Other classes
  - Weight unit's update and the butterflies: the paths are single-cycle
    multiplies and adds of 5.1 to 5.9 ns of cells. 3.0's netlist was
    synthesized and sized for 7.353 ns; synthesis and repair for 6.25 ns
    size them up, and the tree's repair gains a further 0.3 to 0.7 ns over
    the placed figure with ideal clocks. No pipeline stage is added, so the
    transforms' schedule and their read-to-write latency stay those of 3.0,
    no butterfly reads a point earlier than before, and the bench's
    bit-exact comparison with the reference model covers the schedule as it
    did for 3.0.
  - Falling-edge gates: an enable has the half cycle, 3.125 ns, less the
    gate's clock lead of about 0.75 ns (the gate hangs on the trunk), its
    setup of 0.23 to 0.30 ns and the uncertainty, so 1.89 to 1.96 ns for its
    register and logic. Synthesis and placement time the gates with ideal
    clocks and see the half cycle without the lead, so at placement the
    worst enable took 2.23 ns and would miss by about 0.34 ns once the tree
    is in. The tree stage's repair, which times the real lead, closes them:
    on the final layout the worst enable takes 1.39 ns and keeps +0.616 ns.
    No RTL change; the reliance on that repair is listed as a weakness.
  - Half-cycle paths into the falling-edge launch words: 3.125 ns for one
    register and a multiplexer; met in both runs, no change.
  - Bus side and crossings: the register file's core-side paths met by
    +0.092 ns on 3.0's layout and by +0.273 ns placed. The crossings to and
    from core_clk are bounded at one core period, 6.25 ns, and keep at least
    3.1 ns in 3.0's layout (the record's two crossing classes). A
    synchronizer's first stage now has about 1.1 ns less to resolve in; no
    MTBF figure is computed, since the kit gives no metastability data, and
    that stays open. No change.
  - Stream ports: the budgets stay 2.9 ns in and 3.3 ns out, counted from
    the mean clock arrival, so an input has 6.25 - 2.9 ns for its first
    register and an output 6.25 - 3.3 ns from its register; both met with
    at least 0.39 ns. The integration notes give the budgets at 160 MHz.
  - MBIST at speed runs at 160 MHz through the same read and launch paths,
    timed in the MBIST mode at both corners, and the timed netlist
    simulation runs it at 6.25 ns.

Latency and throughput
  No stage is added, so the cycle counts are 3.0's: 906 core cycles a block
  in the workload and 2,942 cycles from a block's last input to its first
  output, within the bounds of 1,024 and 4,096. At 160 MHz the channel
  rate's 1,024 cycles a block take 6.4 us, so a polarization carries
  10 MS/s, eight channels at 1.25 MS/s. The bench runs at the design's core
  period, which the 4.0 design description sets to 6.25 ns, so the
  workload's power and the MBIST run's are at 160 MHz.

Power at 160 MHz
  Energy a cycle stays about 3.0's, so 3.0's 85.58 mW scales to 100.7 mW at
  160 MHz. The fixes add the 14 SRAM tap buffers, about 0.2 mW at 160 MHz,
  less the 15 branch cells taken out, and the larger cells that synthesis
  and repair choose for 6.25 ns, about 1 to 2 mW of logic. The expected
  figure is 101 to 103 mW against the goal of 105.7 mW, 3.0's energy a cycle
  plus 5%, held by the sign-off as a goal on ``power_mw``.

Targets
  The 4.0 sign-off configuration includes the locked limits of the speed
  grade and no other, holds the workload power at 105.7 mW at most and the
  cell area at 928,390 um2 at most, with the frozen outline, pins and pin
  order of 1.0. Every other target of 3.0 holds at 6.25 ns: clock insertion
  at most 3.0 ns and skew at most 0.6 ns over every register and SRAM clock
  pin, hold buffers at most 10% of cell area, IR within its limits at 1.25
  times the workload power and over an MBIST run at 160 MHz, spares about
  1% with every cell within 150 um of a cluster, and the scan, MBIST and
  equivalence checks of 3.0 on the 4.0 netlist.

Release 5.0
-----------

Release 5.0 is the portrait part for the processor's row floorplan, where
four blocks stand side by side between the channelizer along the north and
the routing switch along the south, each in a slot about 1.4 times as tall
as it is wide, with the bus, TAP, scan, clock and reset nets arriving along
a control channel on the slot's west side. It has release 4.0's function at
160 MHz, with the IDCODE at ``32'h6000_1001`` (version field 6, part number
1). No other value at the ports or in the register map changes, and the
ports keep 4.0's names, directions and widths.

Sources and flow
  The RTL is 4.0's with ``eco/rtl_5_0.patch``, which changes only the
  IDCODE, and the bench is 4.0's with ``eco/bench_5_0.patch``, which changes
  only the register package. The constraints are 4.0's, and synthesis runs
  the script of 1.0. The layout stages run in a work folder under
  ``build/v5_0`` with 4.0's constraints, whose functional, capture and MBIST
  files also read the clock latency expected before the tree (below). As in
  4.0, synthesis and the layout stages up to the repair rounds read the
  constraints as the layout was built, and the final stage, the views, the
  own checks and the sign-off the current ones. The
  scan swap, the ECO rounds and the final stage are 1.0's scripts. The
  floorplan, the grid, placement, stitching, detailed placement with its
  spare sites and repeaters, the tree and routing are 5.0's own scripts in
  ``flow/v5_0``, copies of the earlier ones where the geometry changes what
  they do: fences and spares for vertical channels, chains kept to a
  stretch of the core, and antenna repair that reaches the port nets, whose
  pins stand behind the west column or at the north edge.

Outline
  The core is 3,622 sites by 644 rows, 1,738.56 by 2,434.32 um, 1.400:1.
  Utilization counts cells and macros over the rows' span, as in every
  release: the power grid takes out the 19 rows under its two bars, which
  hold no cells, and leaves 625 rows, 4,107,348 um2. Release 4.0's routed
  cell area of 917,390 um2 and the macros' 1,284,555 um2 fill 53.6% of
  them; the goal of 928,390 um2 gives 53.9%, and 53% needs at least
  892,340 um2. Over all 644 rows the same layout would read 52.0%. The die adds about 10 um on
  every side, 1,758.72 by 2,457.00 um, 4,321,175 um2, under the 4,410,000
  um2 that the goal allows.

Pins by edge
  .. list-table::
     :header-rows: 1

     * - Edge
       - Ports, in order
       - Place
     * - north
       - the 54 ``in_*`` ports, west to east in release 1.0's north-to-south
         order on its west edge (``in_valid`` first, ``in_v_q[0]`` last)
       - Metal4, four sites apart, centred on the overlap pair's channel
     * - south
       - the 54 ``out_*`` ports, west to east in 1.0's north-to-south order
         on its east edge
       - Metal4, four sites apart, ending 20 um west of the east column
     * - west
       - every other port, north to south in 1.0's west-to-east order on its
         south edge, ``ahb_hrdata[31]`` first, ``core_clk`` between
         ``fabric_clk`` and ``core_rst_n``, ``scan_out[15]`` last
       - Metal3, 12.18 um apart, with ``core_clk`` in the middle of the edge

  The project's outline check (``flow/check_outline.tcl``) measures the
  core's ratio, the die's area, each pin's edge and each group's order
  against 4.0's final layout.

Macros and channels
  The floorplan record of release 5.0 compares the arrangements that were
  carried through placement and global route. Release 4.0's columns do not
  fit side by side: the widest pairs take 784 and 703 um of the 1,739 um, and
  stacked in two staggered columns they overlap over 570 um of height with a
  neck of 241 um between them, where global route overflowed by 3,513
  tracks. So every pair is turned through 90 degrees: the left macro R90
  and the right one R270, both pin edges facing a vertical channel between
  them. The west column holds forward pairs A and B above weight pair A,
  the east column inverse pairs A and B above weight pair B, each a halo in
  from the core's edge, and the overlap pair hangs from the north edge in
  the middle with the ``in_*`` pins at its channel's north end. Each
  engine's two pairs stand together, because an engine multiplexes their
  read data, and the weight unit lies between the two weight pairs. The
  central region is 851.80 um wide.

  Each channel is 119 to 164 um wide, the height that release 2.0 gave the
  same pair's channel, since it holds the same wrappers. Its nets leave
  over the inner macro on Metal5, open above the macros, where 70% of the
  tracks gives 861 to 1,133 against 240 to 330 nets, and through its ends. Each channel is a fence that holds its pair's wrapper cells and
  lets in the buffers that repair adds. R90 leaves the macros' pins on
  Metal2, reached across a vertical edge, and lays their Metal4 supply
  strips horizontal.

Supply grid and taps
  The grid is release 1.0's: Metal1 rails, Metal5 straps every 30.24 um,
  TopMetal1 straps every 25 um with a VDD bar along the north edge and a VSS
  bar along the south edge. The macro grid joins each macro's Metal4 supply
  strips to the Metal5 straps that overlap them and to the TopMetal1 straps
  that cross them. The row floorplan's TopMetal2 feeds each rail at five
  taps, three at the north end of the slot and two at the south end, which
  are the sign-off's power sources: VDD at 30%, 50% and 70% of the core's
  width on the north bar and on its straps' south ends at 40% and 60%, VSS
  on its straps' north ends at 35%, 50% and 65% and on the south bar at 40%
  and 60%, over the engines and the weight unit. The straps are 2,434 um
  long against 1,750 um in 4.0, and the drop along a strap fed from its ends
  grows with the square of its length, so the far side from the taps, the
  middle of the core, drops about twice 4.0's 0.37% at 1.25 times the
  workload, about 0.7%, under the 2% limit.

Clock
  ``core_clk`` enters in the middle of the west edge. Release 3.0's tree
  builds a branch for each channel, headed at the channel's middle, and one
  for the central region, and a trunk from the port to the heads, with the
  gates' own trees built first. The farthest sinks, at the far ends of the
  east column's channels, lie about 2,700 um from the port, against about
  2,970 um from 4.0's south-centre port to its far corners, which gave
  2.29 ns of insertion, so the insertion is expected near 2.3 ns, under
  3.0 ns.

SRAM clock pins
  Release 4.0 moved the SRAMs' clock pins to taps on the trunk after the
  tree, which set their lead by the tree's shape. In 5.0 the SRAM clock pins
  have their own latency target: the registers' median latency less a lead
  of 0.25 ns. The lead is set from the read paths' need. Release 4.0's
  routed read paths kept +0.165 ns with the SRAMs 0.063 ns ahead of their
  read registers, and the floorplan record's placement of B3, timed with
  the lead already in its expected latency, misses by 0.441 ns, 0.265 ns
  worse than the staggered placement; the difference is the read data's
  longer wire along the turned channel, which the lead does not change.
  Release 4.0 gained about 0.5 ns on these paths from placement to the
  routed layout, through repair on the real clocks. A first routing of B3
  with a lead of 0.2 ns left the read paths of ``u_fwd_bank_0`` 0.016 ns
  short after three ECO rounds, with the SRAMs clocked 0.05 to 0.08 ns
  later than their target, so the lead is 0.25 ns. With the registers
  spread over about 0.25 ns, the skew over registers and SRAM pins comes to
  about 0.45 ns, and a lead of about 0.35 ns would reach the 0.6 ns limit.
  After the tree the script moves each SRAM's clock pins to a tap, an
  ``sg13g2_buf_8`` with an ``sg13g2_buf_4`` ahead of it where that comes
  nearer, on the net of their clock path whose arrival plus the tap's
  delay (0.19 ns, and 0.10 ns for the stage, measured on 5.0's tree) lies
  nearest the target, and reports each SRAM's latency against it and the
  skew.

Latency expected before the tree
  Synthesis and placement time the clocks as ideal. Release 4.0 left out
  there that the clock gates sit on the trunk, 0.6 to 0.7 ns ahead of the
  registers, so the gate enables and the butterflies were read wrongly and
  only the tree stage's repair closed them. In 5.0 synthesis and every stage
  before the tree read ``constraints/v5_0/expected_latency.sdc``, generated
  by ``flow/v5_0/expected_latency.tcl`` from 4.0's routed layout: the
  registers' median latency for each clock (1.973 ns on ``core_clk``), each
  kind of gate's median at its clock pins (1.428 ns behind the inverted
  clock, 1.308 ns on the plain one), the median of the registers behind
  each kind at the gates' outputs (2.087 and 2.026 ns), and the SRAM target
  at the SRAMs' clock pins (1.723 ns). The settings hold only while the tree is not
  built, and the tree script takes them off before it times the tree.

Far half-cycle paths
  The MBIST enable (``u_mbist.bist_enable``) reaches the falling-edge
  launch words of all 14 wrappers in half a cycle, up to 1.8 mm from the
  controller in the middle of the core. Its repaired buffer chain missed by
  over 1 ns at placement, and repair then gave up on every path. At
  detailed placement it gets repeaters of its own
  (``flow/v5_0/repeaters.tcl``): the repair's buffers on it are taken out,
  and each group of loads more than 300 um away gets a chain of
  ``sg13g2_buf_8`` from a root buffer at the driver, one every 350 um
  along a path up or down through the central region and then across,
  none over a macro, kept from later repair. No exception is set on these
  paths.

Scan
  The 16 chains are cut from one serpentine of 35 um bands over every scan
  flop, west to east and back from south to north, so each chain takes
  about a sixteenth of the bands, a stretch about 150 um tall across the
  core, and no chain runs the length of the die. Within a chain the flops
  follow by clock and edge, falling-edge flops first, each group along the
  serpentine, with a lockup latch at each change of clock. Chains stay
  within one flop of each other's length.

Spares
  Clusters of release 3.0's mix stand on a grid over the central region
  and along the middle of each channel, and further clusters go where a
  placed cell lies farther than 145 um from every cluster's centre, so a
  cell in the gap between two pairs of a column gets a cluster of its own.
  At placement that gave about 96 clusters, about 1% of the cells, with the
  farthest cell 148 um from a centre. The reach check runs again on the
  final layout, with the tree's, repair's and hold buffers in.

Targets
  The 5.0 configuration includes the locked limits of the speed grade and
  no other, holds the workload power at 105.7 mW at most and the cell area
  at 928,390 um2 at most, and freezes 4.0's ports. Utilization lies from 53%
  to 54%, the core's ratio from 1.37 to 1.43 and the pins on their edges in
  order, by the project's own checks. Every other target of 4.0 holds.
