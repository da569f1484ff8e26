Integration notes
=================

These notes are for the chip team that places four Jalandhar-XPIC blocks, one
per beam pair, between the channelizer and the routing switch. The ports,
registers and TAP instructions are in the interface specification, and the
function and floorplan are in the block specification.

Outline and pins
----------------

The die is 2422.56 x 1738.80 um and the core 2402.40 x 1716.12 um, with
about 10 um for pins on every side. Signals use Metal1 to Metal5 and the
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
       ``fabric_rst_n``, ``fabric_clk``, ``core_clk`` (at x = 1170.24 um,
       the centre of the central region), ``core_rst_n``, ``tap_tck``,
       ``tap_trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``,
       ``scan_enable``, then ``scan_in[i]`` and ``scan_out[i]`` in pairs
       for i = 0 to 15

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
1.6% at the workload power. The sign-off reads 0.43% (5.1 mV) at 117.8 mW
of the workload and 0.42% over an MBIST run, so most of the budget is left to
your own grid, whose drop adds to the block's.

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
       balance it with the neighbouring blocks (1.790 ns and 0.184 ns at the
       slow corner in the routed layout)
   * - ``fabric_clk``
     - 50 MHz
     - the AHB clock, insertion and skew limits as ``core_clk`` (0.462 ns
       and 0.016 ns)
   * - ``tap_tck``
     - 20 MHz
     - the TAP clock, on the chip's TAP chain

The three clocks are asynchronous to each other. ``core_rst_n`` and
``tap_trst_n`` may be asserted at any time. ``fabric_rst_n`` must be released
synchronously to ``fabric_clk``, as AHB requires, because the bus slave takes
a transfer in the first cycle after release.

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
   * - ``tap_*``, and every port in shift mode
     - 40% of the clock period
     - 40% of the clock period

Delays count from the mean arrival of the clock at the block's registers.
Every port is driven by or drives an ``sg13g2_buf_4`` with 20 fF of load in
the block's constraints.

Test
----

Scan is entered through the TAP with the private instruction ``SCAN_MODE``
(0b1000), after which the tester holds the TAP in Run-Test/Idle and drives
``scan_enable``, ``scan_in[15:0]`` and all three clocks at 25 MHz in phase.
The 16 chains hold 446 or 447 flops each, and the chain description (each
chain's cells in order, the clock domain changes and the lockup latches) is
a hand-off view, ``build/final/xpic_chains.txt`` (``make views``). The scan
outputs are low outside test mode, and ``scan_enable`` does nothing there.
After a scan shift, assert ``core_rst_n`` and ``fabric_rst_n`` before
functional use. MBIST is started either by the TAP instruction
``MBIST_CTRL`` (0b1001) or over the bus, and its result is read with
``MBIST_STATUS`` (0b1010) or over the bus. A run takes 5,126 core cycles from
the rise of the BIST enables and leaves every macro at zero.

Hand-off views
--------------

The Makefile builds the views from a clean checkout. GDS, LEF, Liberty (one
file per corner), netlist, SPEF and one SDC per mode come from the back end
stages, which have not yet produced a routed layout, so no view has been
handed off.
