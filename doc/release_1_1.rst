Release notes: Jalandhar-XPIC 1.1
=================================

Release 1.1 is a metal-only revision of release 1.0. It changes two things
that the payload's software and test teams asked for, and nothing else:

* After a core reset every channel reads ``CHAN_CFG.freeze = 1``, so no
  channel adapts until software has restored its saved weights and written
  ``freeze = 0``. In release 1.0 a core reset left every channel adapting
  from zero weights at once, so an in-orbit warm restart needed many blocks
  to converge again. The step still resets to 4, and a bus write of
  ``CHAN_CFG`` behaves as in 1.0. The integration notes (Warm restart) give
  the sequence.
* The IDCODE's version field (bits 31:28) is 2 (``0x20000001``), so that a
  test program tells 1.1 from 1.0 through the TAP.

Release 1.1 is commit 997b3c6. The run record Release 1.1 gives its clean
rebuild and release run. Release 1.0 stays as released, at
commit debbc64 with its notes, views and records, and ``make`` rebuilds its
database first, since the ECO works on that database.

How it was made
---------------

The 1.0 RTL and scripts are unchanged. ``eco/rtl_1_1.patch`` and
``eco/bench_1_1.patch`` turn copies of the RTL and the testbench into those
of 1.1, and ``flow/eco_1_1.tcl`` makes the change on the 1.0 final database
with no cell added, removed, moved or resized. Each ``chan_freeze`` flop now
holds NOT ``freeze``, as a register that resets to 1 does: for seven
channels the inverter in front of D moves behind Q, and channel 4 takes two
spare inverters. IDCODE bit 28 loses its capture term through a spare
tie-low net, and bit 29 gains it through two spare NAND2 gates and a spare
inverter. The specification's section Release 1.1 ECO gives the plan, and
the design review's findings R5-1 to R5-7 its review.

Masks
-----

.. list-table::
   :header-rows: 1

   * - Layers
     - Release 1.1
   * - Wells, diffusion, poly, implants, contacts (every base layer)
     - unchanged
   * - Metal1, Via1, Metal2, Via2, Metal3
     - changed: the 35 rerouted nets
   * - Via3, Metal4
     - changed: old wire of six rerouted nets removed, nothing added
   * - Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - unchanged, the power grid with them

The sign-off's frozen check holds the ports, pins, pin order, outline,
placement, clock tree, base layers and the six unchanged metal and via
layers to the 1.0 final layout.

Hand-off set
------------

The 1.1 views are under ``handoff_1_1/``, beside those of 1.0 under
``handoff/``, in the same form: the abstract, Liberty at slow, typical and
fast, one SDC per mode, the chain description opening with the test set-up,
the spare list (727 cells, the five that the ECO took left out), and the
SHA-256 of the GDS, the final netlist and the three SPEFs, which ``make
v1_1-views`` writes to ``build/v1_1/``. The abstract and the SDC equal
those of 1.0 but for their header. The chains keep the order and length of
1.0, and the chain description says that the chain bit of each
``chan_freeze`` flop holds the complement of ``freeze``, so a pattern set
must be made from the 1.1 netlist. The register map ``doc/registers.toml``
gives the reset values and IDCODE of both releases.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Cells added, removed, moved, resized; nets routed again
     - 0, 0, 0, 0; 35
     - sign-off run 11, frozen and goals
   * - Spares taken, farthest from the pins that it serves
     - 5 of 732, 163.7 um
     - ECO stage
   * - Setup slack at slow, func, capture and mbist / shift
     - +0.387 ns / +1.051 ns
     - sign-off run 11
   * - Hold slack at fast / slow
     - +0.078 ns / +0.275 ns
     - sign-off run 11
   * - Worst slack through the changed pins
     - setup +1.733 ns, hold +0.128 ns
     - ECO stage, flow's extraction (run record Release 1.1 ECO)
   * - Throughput and latency
     - 906 cycles a block, 2,942 cycles
     - sign-off run 11, goals
   * - Power and static IR drop, workload
     - 116.8 mW, 0.41% (4.90 mV)
     - sign-off run 11
   * - DRC, LVS, antenna
     - 0, clean, 0
     - sign-off run 11
   * - DRC with the kit's extra rules
     - 0 markers from 862 rules (272 beyond the release run's 590);
       density not checked
     - run record Release 1.1 ECO
   * - Equivalence with the patched RTL
     - proved, 4,124 compare points, none undecided; the sign-off's equiv
       check against the patched synthesis passes
     - ``make v1_1-equivalence``, sign-off run 11
   * - Coverage, mutants
     - 99.32% of lines, 98.92% of branches; 30 of 30 and 20 of 20 in control
     - sign-off run 11
   * - Netlist simulations of the 1.1 netlist
     - shift through all 16 chains, reset, MBIST through the TAP and scan
       write-then-read pass, without delays and with the delays of slow and
       fast
     - ``make v1_1-netsim``, ``make v1_1-sdf-sim``
   * - Clock insertion and skew, hold buffers, utilization, scan enable
     - equal to 1.0: 1.909 ns and 0.306 ns, 0.49%, 54.87%, 4.637 ns
     - ``make v1_1-backend-checks``

The new bench tests fail on release 1.0: on its RTL, and on its synthesized
and final netlists, the runs ``resets``, ``registers,regmap,freeze`` and
``tap,tap_walk,trst`` of the 1.1 bench fail (run record Release 1.1 ECO).

Closed on the way
-----------------

* The bench walks every TAP state and transition (test ``tap_walk``),
  Pause-IR, Exit2-IR and Capture-IR to Exit1-IR among them, in both
  releases.
* The final netlists of both releases are proved equal to their RTL by the
  equivalence tool with no undecided point (``make equivalence-final``,
  ``make v1_1-equivalence``).

Open items and known weaknesses
-------------------------------

* The equivalence tool's full proof holds with registers free: it proves the
  4,124 outputs and macro pins, and with registers paired it leaves 512
  points undecided. The sign-off's own RTL check still rests 479 of 25,583
  compare points on random cycles in both releases, its method for a
  restructured multiplier. Both hold ``scan_enable`` at 0.
* No pattern set exists for either release, and the two need their own.
* An MBIST run clears the weights and leaves ``freeze`` as it is, so software
  must freeze the channels before a run and restore the weights after it.
* The ECO's two spare inverters for channel 4 lie 149 and 164 um from the
  pins that they serve, and the spare clusters' reach is about 150 um.
* The MBIST power run was not repeated on 1.1, and the top-level
  testbench ran on the 1.1 netlists without delays only.
* The ECO stage encodes its patch from the comparison of the patched
  synthesis with the 1.0 netlist; it does not map cones from that netlist
  by itself. The equivalence proofs tie the result to the patched RTL.
* Every open item of release 1.0 but the TAP states and the equivalence
  proof stays open: utilization 54.87% against 54%, the farthest 1% of the
  cells from a spare, the timed simulations at slow and fast only, the ECO
  rounds on the sign-off's extraction, glitch power, the state after a scan
  shift, and no metal fill or density check.

Release runs
------------

At commit 2377d7f, whose layout inputs are those of this release, ``make
signoff`` in a clean clone with an empty build folder rebuilt both releases
in 44 minutes: SIGNOFF PASS for 1.0 (31 passed) and for 1.1 (32 passed, the
record check included), with every kept view and checksum equal to the
rebuild. A clean clone of 997b3c6 then rebuilt and signed off both
releases with ``make signoff`` in 43.5 minutes (sign-off run 13, SIGNOFF
PASS for each, 31 and 32 checks passed, record checks included), and
``signoff run signoff/xpic_1_1.toml --release`` held every release bar
(sign-off run 14, SIGNOFF PASS, 32 passed, no pending row). The commit
after 997b3c6 adds these records and changes no input of the build.

Rebuilding
----------

In a clean clone, with the tools that the README lists::

    make signoff
    signoff run signoff/xpic_1_1.toml --release

``make signoff`` builds and signs off release 1.0 as before, then builds the
ECO on that database and signs off release 1.1.
