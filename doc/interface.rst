Jalandhar-XPIC interface
========================

This document gives everything that is seen at the ports of ``xpic``: the
ports, the streaming protocol, the register map, the TAP and the outcome
wherever two requests meet on one address or resource. The function behind it
is in the specification (``doc/plan.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - south
     - core clock, 136 MHz (160 MHz in releases 4.0 and 5.0)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, low active, asserted asynchronously
   * - ``fabric_clk``
     - in
     - 1
     - 
     - south
     - bus clock, 50 MHz
   * - ``fabric_rst_n``
     - in
     - 1
     - ``fabric_clk``
     - south
     - HRESETn, released synchronously to ``fabric_clk`` within the bus
       input budget
   * - ``in_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - sample valid
   * - ``in_ready``
     - out
     - 1
     - ``core_clk``
     - west
     - sample accepted when high with ``in_valid``
   * - ``in_first``
     - in
     - 1
     - ``core_clk``
     - west
     - sample 0 of a burst
   * - ``in_chan``
     - in
     - 3
     - ``core_clk``
     - west
     - channel, read with ``in_first``
   * - ``in_h_i``, ``in_h_q``, ``in_v_i``, ``in_v_q``
     - in
     - 12 each
     - ``core_clk``
     - west
     - H and V sample, I and Q, two's complement
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - sample valid
   * - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - east
     - the switch takes the sample when high with ``out_valid``
   * - ``out_first``
     - out
     - 1
     - ``core_clk``
     - east
     - sample 0 of an output burst
   * - ``out_chan``
     - out
     - 3
     - ``core_clk``
     - east
     - channel of the burst, valid with every sample
   * - ``out_h_i``, ``out_h_q``, ``out_v_i``, ``out_v_q``
     - out
     - 12 each
     - ``core_clk``
     - east
     - H and V output sample
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 
     - ``fabric_clk``
     - south
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - 
     - ``fabric_clk``
     - south
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - ``fabric_clk``
     - south
     - interrupt, high active, level
   * - ``tap_tck``, ``tap_trst_n``, ``tap_tms``, ``tap_tdi``
     - in
     - 1 each
     - ``tap_tck``
     - south
     - IEEE 1149.1 TAP inputs, ``tap_trst_n`` asynchronous
   * - ``tap_tdo``
     - out
     - 1
     - ``tap_tck``
     - south
     - TAP output, changes on the falling edge of ``tap_tck``
   * - ``scan_enable``
     - in
     - 1
     - 
     - south
     - scan shift enable, used only while ``test_mode`` is 1
   * - ``scan_in[15:0]``
     - in
     - 16
     - 
     - south
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - 
     - south
     - scan chain outputs, low while ``test_mode`` is 0

Sample streams
--------------

Both streams follow valid/ready. A sample moves in every cycle in which valid
and ready are both high. Once ``out_valid`` is high it stays high, with the
same data, until the sample is taken. ``in_ready`` may fall at any cycle, and
the source must then hold its sample.

A burst is 64 samples of one channel. ``in_first`` marks sample 0 and
``in_chan`` is read only with it. ``out_first`` marks sample 0 of an output
burst, and ``out_chan`` holds the burst's channel with every sample. Output
bursts leave in the order in which their input bursts completed. The
specification gives the outcome of short, long and interrupted bursts.

``in_ready`` is low while the core domain is in reset, while the macros are
being cleared after reset (256 cycles), while no forward bank pair is free,
and, once an MBIST start has been accepted, from the end of the last burst
that the input takes until the run has ended. A burst whose ``in_first`` is
taken after a start has been accepted, before ``in_ready`` falls or by
cutting the burst in progress short, is taken whole and discarded, and the
run waits for it. When no forward pair is free for the next burst,
``in_ready`` is high in the cycle after the 63rd sample of a burst, then
alternates low and high until the 64th sample is taken, and stays low after
it. Right after a short burst, ``in_ready`` can drop for a cycle while the
input's queue waits for an overlap macro.

Bus
---

The bus slave is AHB-Lite on ``fabric_clk``. Only word transfers are served
(``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0). A transfer of another size, to a
misaligned or unmapped address, or while the core domain is in reset, ends
with a two-cycle ERROR response. ``ahb_hburst`` and ``ahb_hprot`` are not
used, and a burst is served as a sequence of single transfers. IDLE and BUSY
transfers get a zero-wait OKAY. Every other transfer is carried to the core
domain and takes several ``fabric_clk`` cycles (``ahb_hreadyout`` low). A
write to a read-only field is ignored.

Register map
------------

.. The table is written by model/registers.py from doc/registers.toml.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x58504943
     - block identifier
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - [0] ``ready``: the macros have been cleared after a core reset (it
       stays 1 during an MBIST run); [1] ``mbist_busy``
   * - 0x0008
     - ``ERRORS``
     - RW1C
     - 0
     - [0] ``short_burst``; [1] ``long_burst``
   * - 0x000C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] burst error; [1] MBIST done
   * - 0x0010
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] set at every short or long burst, whether or not the ``ERRORS`` bit
       is already set; [1] set when an MBIST run ends. ``ahb_irq`` is high
       while any bit is set and enabled, and follows ``IRQ_STATUS`` and
       ``IRQ_ENABLE`` within four ``fabric_clk`` cycles (for a burst error,
       counted from the ``core_clk`` edge that takes the ``in_first`` or extra
       sample)
   * - 0x0020 + 4 c
     - ``CHAN_CFG[c]``, c = 0 to 7
     - RW
     - 0x00000004 in 1.0, 0x00000104 from 1.1
     - [3:0] ``step`` (0 to 15); [8] ``freeze`` (reset 1 from 1.1)
   * - 0x0040
     - ``MBIST_CTRL``
     - WO
     - 
     - [0] write 1 to request a run
   * - 0x0044
     - ``MBIST_STATUS``
     - RO, [3] RW1C
     - 0
     - [0] ``busy``; [1] ``waiting``; [2] ``done``; [3] ``ignored``;
       [29:16] ``fail[13:0]``
   * - 0x0080 + 4 m
     - ``MBIST_FAIL[m]``, m = 0 to 13
     - RO
     - 0
     - [7:0] first failing address; [8] port (0 = A, 1 = B); [31] fail
   * - 0x2000 to 0x3FFF
     - weight window
     - RW
     - 0
     - see below

Bits that no field names read as 0 and ignore writes, and a write-only field
reads as 0. A write of 1 to an RW1C bit clears it, and a write of 0 leaves it.

Core-domain registers other than the weight window are served at any time
outside core reset, also during an MBIST run.

``CHAN_CFG[c].freeze`` resets to 0 in release 1.0 and to 1 from release 1.1
on, and ``step`` resets to 4. A channel with ``freeze`` set keeps both weights
of every bin, and a write of ``CHAN_CFG`` takes effect at the channel's next
weight pass in every release. The integration notes give the warm-restart
sequence from release 1.1 on.

MBIST macro index m: 0 and 1 are ``u_ovl_0`` and ``u_ovl_1``, 2 to 5 are
``u_fwd_bank_0`` to ``u_fwd_bank_3``, 6 to 9 are ``u_wgt_bank_0`` to
``u_wgt_bank_3``, and 10 to 13 are ``u_inv_bank_0`` to ``u_inv_bank_3``.

``MBIST_STATUS``: ``busy`` is high from the acceptance of a start until the
run has ended and the scheduler is cleared. ``waiting`` is high from the
acceptance of a start until the run begins, while the input and the output
stage finish their bursts. ``done`` is set at the end of each run and cleared
at the next start. ``ignored`` is set when a start arrives while ``busy`` is
high. ``fail`` and ``MBIST_FAIL`` are cleared at each start and are valid once
``done`` is set.

Weight window
~~~~~~~~~~~~~

The weights of channel c and bin k are at 0x2000 + 8 (128 c + k): w_HV at
offset 0 and w_VH at offset 4, each with I in [31:16] and Q in [15:0] (15
fraction bits). A written weight is used from the next block of channel c
whose weight pass starts after the write has completed.

Where requests meet:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write of a value with I^2 + Q^2 > 12288^2
     - ERROR response, the weight is unchanged (the test takes about 16 core
       cycles)
   * - access to channel c while the weight unit's pass uses the macro that
       holds c (channels c and c xor 1), from the start of that pass until
       its last weight write
     - held (``ahb_hreadyout`` low) until the pass has written its last bin,
       at most 300 core cycles, then served
   * - pass of channel c about to start while an access to the same macro is
       in flight
     - the pass waits for the access to complete, so the access is served
       first and its value is used in this pass
   * - access to a channel in another weight macro than the running pass
     - served at once
   * - access while the macros are being cleared after a core reset
     - held until the clear has ended, then served
   * - access from the acceptance of an MBIST start until the run has ended
     - ERROR response. An access that a pass already holds when the start is
       accepted is served first
   * - access while the core domain is in reset, or pending when it enters
       reset
     - ERROR response, not performed. An access that the core domain served
       before ``core_rst_n`` fell can still end with OKAY up to three
       ``fabric_clk`` cycles after the fall

AHB and TAP requests for MBIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A start from the bus and a start from the TAP merge into one request in the
core domain. If both arrive while the controller is idle, one run is made and
``ignored`` is set for the second. The order in which they are taken is free.
A TAP start whose pulse ends before ``core_rst_n`` rises is lost. One that
overlaps the release may be taken or lost.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0b0001. ``tap_tdo`` changes on the falling edge of ``tap_tck`` and is
driven in Shift-IR and Shift-DR only (otherwise 0).

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - ``IDCODE`` (after reset)
     - 32 bits, parameter ``IDCODE``: 0x10000001 in release 1.0,
       0x20000001 in release 1.1, 0x30000001 in release 2.0, 0x40000001
       in release 3.0, 0x50000001 in release 4.0 and 0x60001001 in release
       5.0, the portrait part (version field 31:28, part number 27:12).
       The manufacturer field (11:1) holds 0x000 in place of a JEDEC JEP106
       manufacturer code, which the chip's owner must supply
   * - 1000
     - ``SCAN_MODE``
     - bypass (1 bit); ``test_mode`` is 1 while this instruction is current
   * - 1001
     - ``MBIST_CTRL``
     - 1 bit, captures 0. Update-DR with 1 requests an MBIST run (a pulse of
       one ``tap_tck`` period to the core domain)
   * - 1010
     - ``MBIST_STATUS``
     - 144 bits, captured in Capture-DR
   * - 1111 and every other code
     - ``BYPASS``
     - 1 bit, captures 0

``MBIST_STATUS`` data register, shifted out from bit 0:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - ``busy``
   * - 1
     - ``waiting``
   * - 2
     - ``done``
   * - 3
     - ``ignored``
   * - 17:4
     - ``fail[13:0]``
   * - 18 + 9 m to 26 + 9 m
     - macro m: first failing address [7:0], then port

The instruction register and the data registers are updated on the rising
edge of ``tap_tck`` that leaves Update-IR or Update-DR, half a period later
than IEEE 1149.1 describes. ``test_mode`` changes at that edge.

A TAP reset (``tap_trst_n`` or the Test-Logic-Reset state) sets the
instruction to ``IDCODE`` and ``test_mode`` to 0. It does not stop an MBIST
run.

You must hold ``tap_tms`` high while ``tap_trst_n`` rises, as IEEE 1149.1
recommends. ``tap_tck`` may then be running or stopped at any phase. With
``tap_tms`` high the next state of Test-Logic-Reset is Test-Logic-Reset and the
next instruction is ``IDCODE``, so a rising edge of ``tap_tck`` that meets the
release changes nothing. With ``tap_tms`` low the first rising edge after the
release moves the controller to Run-Test/Idle, as the standard defines, and an
edge within the recovery and removal window of the release is not allowed.
Such an edge can be taken by some of the state flops and not by others, which
leaves the controller in Update-IR or Capture-IR, and Update-IR loads the
instruction from the instruction shift register, which has no reset.

.. list-table::
   :header-rows: 1

   * - ``tap_tms`` while ``tap_trst_n`` rises
     - Rising edge of ``tap_tck``
     - State after the edge
   * - high
     - at any phase, or none
     - Test-Logic-Reset, ``IDCODE`` selected
   * - low
     - before the release
     - Test-Logic-Reset, ``IDCODE`` selected (the edge has no effect)
   * - low
     - the first after the release
     - Run-Test/Idle, ``IDCODE`` selected
   * - low
     - within the recovery and removal window of the release
     - not allowed

While ``test_mode`` is 1, ``scan_enable`` high shifts every scan chain, and
each shift overwrites every flop except the TAP's state, instruction and
``test_mode`` registers. The stream and bus outputs then carry no valid
transfers, and the functional state after a shift is undefined. You must
assert ``core_rst_n`` and ``fabric_rst_n`` after leaving ``SCAN_MODE`` and
before functional use. While ``test_mode`` is 0, ``scan_enable`` has no
effect.
