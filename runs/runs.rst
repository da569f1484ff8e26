Runs
====

Each row is a run that decided something. Slack is at the slow corner
(1.08 V, 125 C) in func mode, with ideal clocks before the clock tree, and
hold after the tree is at the fast corner. Overflow is the global router's
total. Sign-off rows give the sign-off's own figures. ``runs/signoff.csv`` is
generated: ``signoff run signoff/xpic.toml --record`` wrote it in sign-off
run 8 (run record Closure), and every later whole run is held to within 2%
of it. Run 6 wrote the one before. Sign-off run 11, on release 1.1, wrote
the rows of ``xpic_1_1`` (run record Release 1.1 ECO), and sign-off run 17,
on release 2.0, the rows of ``xpic_2_0`` (run record Release 2.0 area
recovery), and sign-off run 21, on release 3.0, the rows of ``xpic_3_0`` (run
record Release 3.0 power recovery), and sign-off run 24, on release 4.0, the
rows of ``xpic_4_0`` (run record Timing of release 4.0). Release 4.0's rows
are at 6.25 ns. Sign-off runs 36 and 37 (``--record``) rewrote the rows of ``xpic_5_0`` and
``xpic_4_0`` with the constraints that time the release of ``fabric_rst_n``
(run record Release of fabric_rst_n timed against fabric_clk).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - first-synthesis
     - 836e84c
     - synthesis
     - -1.18 (no wires)
     -
     -
     -
     -
     - 798,198
   * - first-placement
     - f49f83b
     - detailed placement
     - +0.392
     - 0
     - +0.181
     - about 5,100 (trial, adjustment 0.05)
     - not run
     - 798,198
   * - power-grid
     - fb568f9
     - detailed placement
     - +0.423
     - 0
     -
     - 32,046 (routing stage's adjustments)
     - not run
     -
   * - first-route
     - 3633f4e (floorplan of fb568f9)
     - detailed route, one ECO round
     - -2.669
     - -536.7
     - +0.053 (tree)
     - 7,788
     - 2,106 router, DRC failed
     - not read
   * - channel-mouths
     - 85471a5
     - detailed placement, global route probe
     - +0.717 (placed), +0.201 (global route)
     - 0
     - 
     - 140
     - not run
     - 
   * - first-signoff run 1
     - 85471a5
     - sign-off
     - met
     - 0
     - met
     - not read
     - 0
     - 910,593
   * - first-signoff run 3
     - 5b92b64
     - sign-off
     - -0.006
     - -0.006
     - +0.080
     - not read
     - 0
     - 937,301
   * - first-signoff run 4
     - 5b92b64, ECO margin 0.2 ns
     - sign-off
     - -0.017
     - -0.017
     - +0.082
     - not read
     - 0
     - 928,278
   * - first-signoff run 5
     - 1a1f8b7
     - sign-off
     - +0.307
     - 0
     - +0.082
     - not read
     - 0
     - 938,301
   * - first-signoff run 6
     - 246ca47
     - sign-off, SIGNOFF PASS
     - +0.244
     - 0
     - +0.078
     - not read
     - 0
     - 951,506
   * - closure run 7
     - 9c238a6
     - sign-off, crossings failed
     - +0.394
     - 0
     - +0.079
     - not read
     - 0
     - 976,452
   * - closure run 8
     - 016f178
     - sign-off, SIGNOFF PASS
     - +0.387
     - 0
     - +0.078
     - not read
     - 0
     - 963,889
   * - release run 9, ``make signoff`` from empty
     - debbc64
     - sign-off, SIGNOFF PASS
     - +0.387
     - 0
     - +0.078
     - not read
     - 0
     - 963,889
   * - release run 10, ``--release``
     - debbc64
     - release bars, SIGNOFF PASS
     - +0.387
     - 0
     - +0.078
     - not read
     - 0
     - 963,889
   * - release 1.1 ECO, sign-off run 11 (``--record``)
     - 3f0dd82 (build inputs of 2377d7f)
     - metal-only ECO on the 1.0 database, SIGNOFF PASS
     - +0.387
     - 0
     - +0.078
     - not read
     - 0
     - 963,889
   * - sign-off run 12, ``make signoff`` from empty, both releases
     - 2377d7f
     - 1.0 and 1.1 sign-off, SIGNOFF PASS for each
     - +0.387
     - 0
     - +0.078
     - not read
     - 0
     - 963,889
   * - release 1.1 run 13, ``make signoff`` from empty, both releases
     - 997b3c6
     - 1.0 and 1.1 sign-off, SIGNOFF PASS for each
     - +0.387
     - 0
     - +0.078
     - not read
     - 0
     - 963,889
   * - release 1.1 run 14, ``--release``
     - 997b3c6
     - release bars of 1.1, SIGNOFF PASS
     - +0.387
     - 0
     - +0.078
     - not read
     - 0
     - 963,889
   * - 2.0 trial A (run record Release 2.0 area recovery)
     - scratch copies of 9d4bc0f's scripts
     - detailed route, flow's extraction
     - +0.322
     - 0
     - +0.046
     - 0
     - 0 router
     - 952,943
   * - 2.0 trial C, clock leaves sized
     - scratch copies of 9d4bc0f's scripts
     - detailed route, flow's extraction
     - +0.300
     - 0
     - +0.065
     - 0
     - 0 router
     - 901,664
   * - release 2.0 sign-off run 15
     - first build of the 2.0 scripts
     - whole sign-off, SIGNOFF FAIL (frozen outline, one antenna)
     - not read
     - 0
     - not read
     - 0
     - 0
     - 912,213
   * - release 2.0 sign-off run 16
     - d0f796b
     - whole sign-off, every check but record passed
     - +0.641
     - 0
     - +0.071
     - 0
     - 0
     - 912,455
   * - release 2.0 sign-off run 17 (``--record``)
     - d0f796b
     - whole sign-off, SIGNOFF PASS
     - +0.641
     - 0
     - +0.071
     - 0
     - 0
     - 912,455
   * - release 2.0 run 18, ``make signoff`` from empty, three releases
     - 91f87e9
     - 1.0, 1.1 and 2.0 sign-off, SIGNOFF PASS for each
     - +0.641 (2.0)
     - 0
     - +0.071 (2.0)
     - 0
     - 0
     - 912,455 (2.0)
   * - release 2.0 run 19, ``--release``
     - 91f87e9
     - release bars of 2.0, SIGNOFF PASS
     - +0.641
     - 0
     - +0.071
     - 0
     - 0
     - 912,455
   * - 3.0 trial 3, sign-off ``--only power,clocks,slack`` (run record Release 3.0 power recovery)
     - working tree before 37ca250
     - routed, ECO met in round 1; 86.24 mW
     - +0.937
     - 0
     - +0.075
     - 0
     - not read
     - not read
   * - release 3.0 sign-off run 20 (``--record``)
     - 37ca250
     - whole sign-off, SIGNOFF FAIL on rtl and constrained
     - +0.908
     - 0
     - +0.010
     - 0
     - 0
     - 912,825
   * - release 3.0 sign-off run 21 (``--record``)
     - 5f6e14e
     - whole sign-off, SIGNOFF PASS; 85.58 mW
     - +0.788
     - 0
     - +0.079
     - 0
     - 0
     - 888,461
   * - release 3.0 run 22, ``make signoff`` from empty, four releases
     - fa42892
     - 1.0, 1.1, 2.0 and 3.0 sign-off, SIGNOFF PASS for each
     - +0.788 (3.0)
     - 0
     - +0.079 (3.0)
     - 0
     - 0
     - 888,461 (3.0)
   * - release 3.0 run 23, ``--release``
     - fa42892
     - release bars of 3.0, SIGNOFF PASS
     - +0.788
     - 0
     - +0.079
     - 0
     - 0
     - 888,461
   * - 4.0 timing record, release 3.0's final layout at 6.25 ns (run record Timing of release 4.0)
     - 25e4098
     - 3.0's routed layout, flow's extraction; 93 failing endpoints, 83 of them SRAM reads
     - -0.210
     - -7.562
     - not read
     - 0
     - 0
     - 888,461
   * - 4.0 timing record, 3.0's RTL placed for 6.25 ns
     - 25e4098
     - detailed placement, ideal clocks; 17 SRAM reads and 23 butterflies failing
     - -0.356
     - -6.363
     - not read
     - not read
     - not read
     - not read
   * - 4.0 trial 1, 3.0's stage scripts (``V40_CTS=flow/v3_0/cts.tcl``)
     - 25e4098
     - routed; 72 SRAM reads failing
     - -0.184
     - -2.043
     - +0.055
     - 0
     - 0
     - not read
   * - 4.0 trial 2, SRAM clock taps (the committed flow)
     - 25e4098
     - routed, ECO met in round 1
     - +0.165
     - 0
     - +0.062
     - 0
     - 0
     - not read
   * - release 4.0 sign-off run 24 (``--record``)
     - 25e4098
     - whole sign-off, SIGNOFF PASS; 102.62 mW at 160 MHz
     - +0.170
     - 0
     - +0.086
     - 0
     - 0
     - 917,390
   * - release 4.0 run 25, ``make signoff`` from empty, five releases
     - 50e20b0
     - 1.0, 1.1, 2.0, 3.0 and 4.0 sign-off, SIGNOFF PASS for each, 8,329 s
     - +0.170 (4.0)
     - 0
     - +0.086 (4.0)
     - 0
     - 0
     - 917,390 (4.0)
   * - release 4.0 run 26, ``--release``
     - 50e20b0
     - release bars of 4.0, SIGNOFF PASS
     - +0.170
     - 0
     - +0.086
     - 0
     - 0
     - 917,390
   * - release 5.0 run 27, ``--record``
     - 84b3208
     - whole sign-off of the portrait part, SIGNOFF PASS, 31 checks; 99.76 mW at 160 MHz
     - +0.153
     - 0
     - +0.083
     - 0
     - 0
     - 912,213
   * - release 5.0 run 28, ``make signoff`` from empty, six releases
     - d92e1ff
     - stopped in 1.0's own checks: the bad-RTL equivalence check asked for all eight ``chan_freeze`` bits, of which eqcheck's report lists one
     -
     -
     -
     -
     -
     -
   * - release 5.0 run 29, ``make signoff`` from empty, six releases
     - 570ed61
     - 1.0 and 1.1 SIGNOFF PASS (4,806 s and 3,826 s); stopped in 2.0's timed simulations, since six releases take over six hours on this machine
     - +0.387 (1.1)
     - 0
     - +0.078 (1.1)
     - 0
     - 0
     - 963,890 (1.1)
   * - release 5.0 run 30, ``--release``, working build
     - 084f40b
     - release bars of 5.0 on run 27's layout, SIGNOFF PASS, 32 checks, 2,809 s
     - +0.153
     - 0
     - +0.083
     - 0
     - 0
     - 912,213
   * - release 5.0 run 31, the clone of run 29 carried on
     - 570ed61
     - 2.0, 3.0, 4.0 and 5.0 SIGNOFF PASS, each rebuilt check 11 of 11 (sign-offs 2,000, 2,153, 2,222 and 2,990 s; later releases' views and own checks beside the earlier sign-offs)
     - +0.153 (5.0)
     - 0
     - +0.083 (5.0)
     - 0
     - 0
     - 912,213 (5.0)
   * - release 5.0 run 32, ``--release``, the clean clone of runs 29 and 31
     - 570ed61
     - release bars of 5.0, SIGNOFF PASS, 32 checks, 2,680 s
     - +0.153
     - 0
     - +0.083
     - 0
     - 0
     - 912,213
   * - reset release run 33, the sign-off's sdc check before the fix
     - d2bd1c7 with the locked limits of ``fabric_rst_n``
     - 5.0's layout rebuilt in a clone: ``--only sdc`` PASS, 40 of 40 items, 531 s; ``--early`` on the stitched DEF, sdc PASS, the constrained check's note naming ``fabric_rst_n`` as timed by a max delay alone
     - 
     - 
     - 
     - 
     - 
     - 
   * - reset release run 34, 5.0 timed with the mended constraints
     - a738d65
     - ``--only slack,sdc,constrained,exceptions`` on 5.0's rebuilt layout (GDS, netlist and SPEF equal to the committed checksums): every item passed; ``fabric_rst_n`` removal +0.244 ns at fast, recovery +5.019 ns at slow over 43 bus registers
     - +0.153
     - 0
     - +0.083
     - 
     - 
     - 912,213
   * - reset release run 35, 4.0 timed with the mended constraints
     - a738d65
     - the same on 4.0's rebuilt layout: every item passed; ``fabric_rst_n`` removal +0.091 ns at fast, recovery +7.359 ns at slow over 43 bus registers
     - +0.170
     - 0
     - +0.086
     - 
     - 
     - 917,390
   * - reset release run 36, sign-off of 5.0 with the mended constraints, ``--record``
     - b7f3e4c
     - SIGNOFF PASS, 31 checks, 1,686 s; rebuilt 11 of 11; the record's exceptions figures rewritten
     - +0.153
     - 0
     - +0.083
     - 0
     - 0
     - 912,213
   * - reset release run 37, sign-off of 4.0 with the mended constraints, ``--record``
     - 408c7cc
     - SIGNOFF FAIL, 30 passed: frozen found no release 1.0 final DEF, which had left the build; 1,573 s
     - +0.170
     - 0
     - +0.086
     - 0
     - 0
     - 917,386
   * - reset release run 38, sign-off of 4.0, frozen against ``make v1_0-reference``
     - ad4a72b
     - SIGNOFF PASS, 32 checks, record and frozen included, 1,459 s
     - +0.170
     - 0
     - +0.086
     - 0
     - 0
     - 917,386
   * - reset release run 39, clean clone, ``make signoff``
     - ad4a72b
     - 4.0 and 5.0 SIGNOFF PASS, 32 checks each, rebuilt 11 of 11 and record 19 of 19, 6,919 s in all
     - +0.153 (5.0)
     - 0
     - +0.083 (5.0)
     - 0
     - 0
     - 912,213 (5.0)
   * - reset release run 40, ``--release`` on 5.0, the clone of run 39
     - ad4a72b
     - release bars of 5.0, SIGNOFF PASS, 32 checks, no pending row, 1,587 s
     - +0.153
     - 0
     - +0.083
     - 0
     - 0
     - 912,213
   * - placed checks run 41, CI on a clean clone
     - 221bade
     - ``.ci/run`` PASS in 364 s: 5.0 stitched, constraint check of every mode and placed check 9 of 9 passed, each of the nine items failed on the broken placement (one chain fault, a lockup taken out), the constraint check failed on broken constraints; stitched equivalence 4,346 points; early sign-off passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - placed checks run 42, the sign-off's sdc check tried again
     - 221bade with the constraints as built
     - ``--early`` on 5.0's stitched DEF: sdc PASS, 40 of 40 items, 82 s, the constrained check's note naming ``fabric_rst_n``; the 'tool:' item stays open
     - 
     - 
     - 
     - 
     - 
     - 
   * - placed checks run 43, CI on a clean clone
     - dd4bdc3
     - ``.ci/run`` PASS in 320 s: as run 41, with the broken placement also breaking the chains' order, balance and count, each fault named; stitched equivalence 4,346 points; early sign-off passed
     - 
     - 
     - 
     - 
     - 
     - 
