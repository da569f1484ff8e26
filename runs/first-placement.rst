First placement
===============

The flow ran from synthesis to detailed placement on commit 836e84c with
``make dplace timing`` at 8 threads, in 1 minute 58 seconds including its
checks. Timing is at the slow corner (1.08 V, 125 C) with ideal clocks, 5%
derates and the specification's uncertainty (0.221 ns setup, 0.05 ns hold).

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - func
     - +0.392
     - 0
     - +0.181
   * - shift
     - +0.715
     - 0
     - +0.181
   * - capture
     - +0.392
     - 0
     - +0.181
   * - mbist
     - +0.392
     - 0
     - +0.181

The ten worst paths are the same in func, capture and mbist. All run from an
SRAM's read data into its wrapper's capture register (``u_wgt_bank_1``
read data bits 36 to 63 and ``u_inv_bank_3`` port A bit 16), with 5.42 ns of
clock to ``DOUT``, one buffer and the enable gate:

.. code-block:: text

   u_wgt_bank_1.read_data[39]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    6.80    6.40    0.39 (MET)
   u_wgt_bank_1.read_data[59]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    6.79    6.39    0.40 (MET)
   u_inv_bank_3.a_read_data[16]$_DFFE_PP_/D (sg13g2_sdfrbpq_2)    6.81    6.40    0.40 (MET)

The core is 2319.36 x 1663.20 um (1.39:1) and the die 2339.52 x 1685.88 um.
Utilization is 55.2% after scan stitching and 56.2% after detailed
placement, against the planned 54%. Scan swapped 7,148 flops and stitched 16
chains of 446 or 447 flops with 3 lockup latches. The placed-design checks
and the equivalence check of the stitched netlist with the RTL passed.

Two problems were left for the next runs. A trial global route with a layer
adjustment of 0.05 overflowed by about 5,100 at the east channel mouths (x
1,500 to 1,700 um), and two long detours read -3.95 ns and -2.3 ns there. The
flow's own static IR analysis, at an estimated 231 mW and five taps per rail,
gave 3.1% against the specification's 1.6%, because each tap feeds only the
TopMetal1 strap that it lands on and the current spreads sideways on Metal5.
The congestion map and the IR figure were read from the trial run's logs;
detailed routing was not started.
