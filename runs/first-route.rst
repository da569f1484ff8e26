First route
===========

The first pass through the clock tree and routing ran on the floorplan of
commit fb568f9 (channels without fences, pairs 40 um apart), with the
back-end scripts as they were committed in 3633f4e, at 8 threads. Its
database was not kept, and the figures below were read from its logs at the
time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree
     - setup WNS -0.082 ns at slow, hold +0.053 ns at fast
   * - global route
     - 7,788 overflow with adjustments of 0.5, 0.3, 0.15 and 0.15 on
       Metal2 to Metal5 (14,805 with a flat 0.2), about 1,700 to 1,850 in
       each east channel
   * - detailed route
     - 25 minutes, 2,106 violations left
   * - one ECO round on extracted parasitics
     - func WNS -2.669 ns, TNS -536.7 ns at slow
   * - sign-off layout checks (scratch configuration)
     - placement, grid and macros passed; antenna 325 nets; DRC failed
       (M2.a 6, M2.b 171, M3.b 97, M4.b 124, M5.b 33); routing 1,483
       shorts; LVS 177 shorts. Power and IR did not run, because the
       scratch configuration had no bench.

The layout could not be closed from there: the east channels overflowed
before detailed routing, and the detours through them cost the ECO round more
than 2 ns. Detailed routing was not started again until global routing
stopped overflowing (see the channel mouths run).
