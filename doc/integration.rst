Integration notes
=================

These notes are for the chip team that places four Jalandhar-XPIC blocks, one
per beam pair, between the channelizer and the routing switch. The ports,
registers and TAP instructions are in the interface specification, and the
function and floorplan are in the block specification.

Outline and pins
----------------

The die is 2461.92 x 1772.82 um (4,364,540 um2) and the core 2441.76 x
1750.14 um, with 10.08 um for pins on the west and east sides and 11.34 um on
the north and south sides. Signals use Metal1 to Metal5 and the
block's supply grid uses Metal5 and TopMetal1, so your routing over the block
can use TopMetal2 only.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - west, at the overlap channel
     - ``in_*``
     - north to south: ``in_valid``, ``in_ready``, ``in_first``,
       ``in_chan[2:0]``, ``in_h_i[11:0]``, ``in_h_q``, ``in_v_i``,
       ``in_v_q``
   * - east, at the pin corridor between the weight pairs
     - ``out_*``
     - north to south: ``out_valid``, ``out_ready``, ``out_first``,
       ``out_chan[2:0]``, ``out_h_i[11:0]``, ``out_h_q``, ``out_v_i``,
       ``out_v_q``
   * - south, central region, 4.32 um pitch
     - bus, TAP, scan, clocks and resets
     - west to east: ``ahb_hrdata[31:0]``, ``ahb_hresp``,
       ``ahb_hreadyout``, ``ahb_irq``, ``ahb_hwdata[31:0]``,
       ``ahb_haddr[15:0]``, ``ahb_htrans``, ``ahb_hsize``, ``ahb_hburst``,
       ``ahb_hprot``, ``ahb_hwrite``, ``ahb_hsel``, ``ahb_hready``,
       ``fabric_rst_n``, ``fabric_clk``, ``core_clk`` (at x = 1189.92 um,
       the centre of the central region), ``core_rst_n``, ``tap_tck``,
       ``tap_trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``,
       ``scan_enable``, then ``scan_in[i]`` and ``scan_out[i]`` in pairs
       for i = 0 to 15

The portrait part
-----------------

Release 5.0 is a second part with release 4.0's function, ports and speed
grade, for the row floorplan in which the four blocks stand side by side
between the channelizer along the north and the routing switch along the
south, each in a slot about 1.4 times as tall as it is wide, with the bus,
TAP, scan, clock and reset nets in a control channel on the slot's west
side. Its die is 1758.72 x 2457.00 um (4,321,175 um2) and its core 1738.56 x
2434.32 um (1.40:1), with 10.08 um for pins on the west and east sides and
11.34 um on the north and south sides, so it fits a slot of at least those
outer dimensions. Layers are as for the other releases: route over it on
TopMetal2 only.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Place and order
   * - north, Metal4, 1.92 um pitch
     - ``in_*``
     - x = 828.70 to 930.46 um, west to east in release 1.0's
       north-to-south order: ``in_valid``, ``in_ready``, ``in_first``,
       ``in_chan[2:0]``, ``in_h_i[11:0]``, ``in_h_q``, ``in_v_i``,
       ``in_v_q``
   * - south, Metal4, 1.92 um pitch
     - ``out_*``
     - x = 1183.50 to 1285.26 um, west to east in 1.0's north-to-south
       order: ``out_valid``, ``out_ready``, ``out_first``,
       ``out_chan[2:0]``, ``out_h_i[11:0]``, ``out_h_q``, ``out_v_i``,
       ``out_v_q``
   * - west, Metal3, 12.18 um pitch
     - bus, TAP, scan, clocks and resets
     - y = 2407.50 down to 772.86 um, north to south in 1.0's west-to-east
       order, ``ahb_hrdata[31]`` first and ``scan_out[15]`` last, with
       ``core_clk`` at y = 1231.50 um between ``fabric_clk`` and
       ``core_rst_n``

Your TopMetal2 feeds each rail at five taps on the block's TopMetal1 straps,
three at the slot's north end and two at its south end, as for the other
releases. They are the power sources of ``signoff/xpic_5_0.toml``: VDD at
x = 531.65, 879.36 and 1227.07 um on the north bar (y = 2433.66 um) and at
x = 695.08 and 1045.08 um on strap ends near the south edge (y = 56.45 um),
VSS at x = 607.58, 882.58 and 1132.58 um on strap ends near the north edge
(y = 2398.49 um) and at x = 705.50 and 1053.22 um on the south bar
(y = 26.34 um), all in the block's coordinates.

Power
-----

The block's grid is fed from your TopMetal2 at five taps per rail on its
TopMetal1 combs, three along the north edge and two along the south edge. The
tap coordinates are the power sources of the sign-off configuration
(``signoff/xpic.toml``, table ``[power]``). The VDD taps along the north edge
land on the VDD bar, and the VSS taps along the south edge on the VSS bar.
The other taps land on strap ends over the forward engine (south) and the
inverse engine (north), which draw most of the current. The specification
allows 2% of static drop at 1.25 times the workload power, so the block keeps
1.6% at the workload power. The sign-off reads 0.41% (4.90 mV) at 116.8 mW
of the workload and 0.41% (4.87 mV) at 115.3 mW over an MBIST run (sign-off
run 8 and its MBIST power run), so most of the budget is left to
your own grid, whose drop adds to the block's. Release 4.0 at 160 MHz draws
102.62 mW at the workload and reads 0.366% (4.39 mV) there and 0.359% at
98.89 mW over an MBIST run (sign-off run 24 and its MBIST power run).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Notes
   * - ``core_clk``
     - 136 MHz
     - insertion delay at most 3.0 ns and skew at most 0.6 ns, so you can
       balance it with the neighbouring blocks (1.909 ns and 0.306 ns at the
       slow corner in the routed layout of sign-off run 8)
   * - ``fabric_clk``
     - 50 MHz
     - the AHB clock, insertion and skew limits as ``core_clk`` (0.468 ns
       and 0.017 ns)
   * - ``tap_tck``
     - 20 MHz
     - the TAP clock, on the chip's TAP chain

Release 4.0 is the speed grade: ``core_clk`` runs at up to 160 MHz
(6.25 ns), with 0.1875 ns of setup uncertainty in the block's constraints,
and its insertion and skew are 2.293 ns and 0.535 ns at the slow corner
(sign-off run 24). Each SRAM is clocked from a tap of its own about 0.3 ns
ahead of its read registers, and an SRAM pin is the earliest sink.
``fabric_clk`` and ``tap_tck`` keep their rates. Its constraints bound
every crossing and the paths of ``core_rst_n`` and ``tap_trst_n`` to one
core period, 6.25 ns.

The three clocks are asynchronous to each other. ``core_rst_n`` and
``tap_trst_n`` may be asserted at any time. Hold ``tap_tms`` high while
``tap_trst_n`` rises, as IEEE 1149.1 recommends. ``tap_tck`` may then run or
stop at any phase. With ``tap_tms`` low, a rising edge of ``tap_tck`` within
the recovery and removal window of the release can leave the TAP with any
instruction, ``SCAN_MODE`` included. ``fabric_rst_n`` must be released
synchronously to ``fabric_clk``, as AHB requires, within the bus input
budget (Port budgets), because the bus slave takes a transfer in the first
cycle after release.

Warm restart
------------

From release 1.1 on, every channel reads ``CHAN_CFG.freeze = 1`` after a
core reset, so no channel adapts until you release it. In release 1.0 the
channels adapt from zero weights at once (``freeze = 0``). To restart a beam
pair with the weights that your software saved, from release 1.1 on:

#. Release ``core_rst_n`` and ``fabric_rst_n``, and wait for
   ``STATUS.ready``. The weight macros are cleared by then, so every weight
   is zero and each channel passes its own polarization through.
#. Write the saved weights of each channel through the weight window. Each
   write completes before its response, and a value outside the disc of
   radius 0.375 gets an ERROR response and is not written.
#. Write ``CHAN_CFG[c]`` with ``freeze = 0`` and the step that you want, for
   each channel that is to adapt. A channel's weight pass samples ``freeze``
   when it starts, so the channel adapts from the first block whose weight
   pass starts after the write has completed, and it starts from the weights
   that you restored.

Bursts may flow during all three steps. A frozen channel keeps its weights
for every bin and still cancels with them. Its weight pass still reads and
writes back each weight, but a window access to a macro that a pass uses is
held until the pass has written its last bin (interface specification,
Weight window), so a restored weight is never overwritten by a pass. The bus
serves one transfer at a time, so each weight write has completed before
your ``CHAN_CFG`` write is taken. If you write ``freeze = 0`` before the
weights are restored, that channel adapts from zero, as in release 1.0, and
each later weight write replaces the weight that adaptation had reached for
that bin.

An MBIST run clears the weight macros and leaves ``CHAN_CFG`` as it is. Before
you start a run from the bus, write ``freeze = 1`` to every channel, and after
it restore the weights and write ``freeze = 0`` again. After a run started
from the TAP, do the same or reset the core. Read the IDCODE through the TAP
(version field 31:28: 1 for release 1.0, 2 for 1.1, 3 for 2.0, 4 for 3.0, 5 for 4.0 and 6 for
5.0) to tell which reset value applies.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``in_*`` and ``out_ready``
     - 2.9 ns
     - 
   * - ``out_*`` and ``in_ready``
     - 
     - 3.3 ns
   * - ``ahb_*``
     - 11 ns
     - 11 ns
   * - ``fabric_rst_n``
     - 11 ns against ``fabric_clk``
     - 
   * - ``tap_*``, and every port in shift mode
     - 40% of the clock period
     - 40% of the clock period

Delays count from the mean arrival of the clock at the block's registers.
The budgets are the same nanoseconds in release 4.0, so at 6.25 ns an input
leaves 3.35 ns to the block and an output 2.95 ns; the block meets them with
+0.816 ns and +1.253 ns at slow.
Every port is driven by or drives an ``sg13g2_buf_4`` with 20 fF of load in
the block's constraints.

``fabric_rst_n`` clears the bus slave's registers without a synchronizer, so
all of them must leave reset on the same ``fabric_clk`` edge. The block's
constraints give its release the bus input delay against ``fabric_clk`` in the
functional and MBIST modes, so the recovery and removal checks of every bus
slave register that it clears are timed. Your chip's timing must keep these
recovery and removal checks. Do not bound ``fabric_rst_n`` as an asynchronous
reset or cut its hold checks at the block's bus registers. Its path into the
core domain's reset synchronizer is a crossing, bounded to 11 ns plus one
core period, with no hold check.

Test
----

The block delivers scan and MBIST for production test. No pattern set and no
fault coverage figure were produced for it, because no pattern generator was
available. The chain description in the hand-off set is the pattern
generator's input, and the netlist simulations show that the chains shift and
that a pattern can write and read every macro.

.. list-table::
   :header-rows: 1

   * - Feature
     - What the block delivers
   * - Scan chains
     - 16 chains of 446 or 447 flops between ``scan_in[15:0]`` and
       ``scan_out[15:0]``, every flop but the TAP's state, instruction and
       ``test_mode`` registers, with lockup latches at the three clock
       changes. The falling-edge flops come first in each chain.
   * - Shift
     - Entered through the TAP with ``SCAN_MODE`` (0b1000). The TAP then
       stays in Run-Test/Idle, ``scan_enable`` is high, all three resets are
       held high, and all three clocks pulse together at 25 MHz.
       ``scan_enable`` changes with ``scan_in`` at a tester cycle's start;
       the block's constraints bound its tree to 8.0 ns at the slow corner
       (4.6 ns in the routed layout), ahead of the clock pulse at 10 ns.
   * - Capture
     - ``scan_enable`` low and the resets held high. ``core_clk`` may pulse at
       136 MHz, and at 160 MHz in release 4.0. The macros are read and written through their functional
       ports, so a pattern can write a word in one capture and read it in a
       later one.
   * - MBIST
     - March C- on all 14 macros in 5,126 core cycles, with a fail flag and the
       first failing address and port of each macro. Started by the TAP
       instruction ``MBIST_CTRL`` (0b1001) or over the bus, and read with
       ``MBIST_STATUS`` (0b1010) or over the bus. A run leaves every macro at
       zero.
   * - Not delivered
     - A pattern set, a fault coverage figure, a test of the spare cells,
       which lie on no chain, and a test of the TAP's own state and
       instruction registers beyond the TAP instructions.

Each of the six releases needs its own pattern set. In release 1.1 the
chain bits of the eight ``chan_freeze`` flops hold the complement of
``freeze``, and the changed cones capture other values, so patterns made for
1.0 fail on a good 1.1 die. Release 2.0 is a new layout on all layers that
recovers cell area, with the outline, pins and pin order of 1.0, and release
3.0 is another that adds clock gates in the same outline, and release 4.0
another at 160 MHz with 3.0's gates, and release 5.0 is 4.0's function in
the portrait outline, with chains of its own. In 3.0, 4.0 and 5.0 a scan flop
behind a closed gate keeps its value in capture, so the pattern generator must
model the gates (the chain description's set-up says which). Read the IDCODE
through the TAP first, and apply the set made from that release's netlist and
chain description (``handoff/`` for 1.0, ``handoff_1_1/`` for 1.1,
``handoff_2_0/`` for 2.0, ``handoff_3_0/`` for 3.0, ``handoff_4_0/`` for
4.0 and ``handoff_5_0/`` for 5.0).

The chain description begins with the set-up that a pattern generator needs:
the TAP sequence that enters ``SCAN_MODE``, the states of ``scan_enable``, the
resets and the clocks in shift and in capture, and the tester cycle used in
the shift simulation. The scan outputs are low outside test mode, and
``scan_enable`` does nothing there. After a scan shift, pulse ``tap_trst_n``
(with ``tap_tms`` high), ``core_rst_n`` and ``fabric_rst_n`` before functional
use.

Hand-off views
--------------

``make v5_0-views`` builds every view of release 5.0 from a clean checkout,
and ``make v4_0-views`` those of release 4.0. The repository keeps those that
are small enough under ``handoff_5_0/`` and ``handoff_4_0/``. Each begins with
a line that says it was generated. The sign-off compares each kept view with
the one just built. The table names the files of release 5.0, and release
4.0's have the same names.

The views of releases 1.0 to 3.0 (``handoff/``, ``handoff_1_1/``,
``handoff_2_0/`` and ``handoff_3_0/``) build at commit d2bd1c7, and the
current make file no longer builds them. Their constraints bound
``fabric_rst_n`` as an asynchronous reset and do not time its release against
``fabric_clk``. If you use one of them, give ``fabric_rst_n`` the bus input
delay against ``fabric_clk`` in your own timing, as release 5.0's
constraints do.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Abstract (LEF), every layer from Metal1 to TopMetal1 blocked, the
       supply pins as their TopMetal1 shapes without the grid's vias
     - ``handoff_5_0/xpic.lef``
   * - Timing at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C), each written in a session of its own
     - ``handoff_5_0/xpic_slow.lib``, ``xpic_typ.lib``, ``xpic_fast.lib``
   * - Constraints of each mode
     - ``handoff_5_0/xpic_func.sdc``, ``xpic_shift.sdc``, ``xpic_capture.sdc``,
       ``xpic_mbist.sdc``
   * - Chain description with the test set-up
     - ``handoff_5_0/xpic_chains.txt``
   * - Spare cells with their masters and locations
     - ``handoff_5_0/xpic_spares.txt``
   * - Register map
     - ``doc/registers.toml``, from which the interface specification's table
       and the testbench's register package are checked
   * - SHA-256 of the GDS, the final netlist and the parasitics of each corner
     - ``handoff_5_0/checksums.sha256``

The GDS, the netlist and the parasitics are not kept in the repository. They
are build products, and ``make v5_0-views`` writes them to
``build/v5_0/gds/xpic.gds``, ``build/v5_0/final/xpic.v`` and
``build/v5_0/final/xpic_slow.spef``, ``xpic.spef`` and ``xpic_fast.spef``. The GDS carries no timestamps, so a rebuild gives the
same file, and its checksum and those of the netlist and parasitics (each
SPEF without its date line) must equal the kept ones.

The constraints of each mode are the block's own, written as they apply to
the layout. Three kinds of lines stand for the chip and are yours to replace:

* ``set_driving_cell`` and ``set_load`` give every port an ``sg13g2_buf_4``
  driver and 20 fF of load. Use your own drivers and wires.
* ``set_input_delay`` and ``set_output_delay`` carry the port budgets of the
  table above, counted from the mean arrival of the clock at the block's
  registers through ``-reference_pin`` on one register of that arrival. Once
  your clock tree is built, count them from your own latency to the block's
  clock port.
* The clock definitions and uncertainties are the block's. Take your own.
