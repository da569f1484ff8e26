Release notes: Jalandhar-XPIC 1.0
=================================

The block
---------

Jalandhar-XPIC cancels the cross-polar interference of one dual-polarized
beam pair in the frequency domain, between the channelizer and the routing
switch of the payload processor. It takes 64-sample bursts of H and V
samples for eight channels, transforms 128-point overlap-save frames,
applies a 2x2 canceller per bin whose cross weights adapt every block,
transforms back and streams the valid half of each frame out. It is one
flat block in the IHP SG13G2 PDK: 136 MHz ``core_clk``, 50 MHz
``fabric_clk`` for the AHB register bus, 20 MHz ``tap_tck`` for the IEEE
1149.1 TAP, 14 SRAM macros, full scan in 16 chains and MBIST on every macro.
The specification, the interface specification and the integration notes
describe it; these notes say what the release holds and how far it is
proven.

Release 1.0 is commit debbc64. The run record Release records its rebuild
from a clean clone with an empty build folder and its release run of the
sign-off.

Hand-off set
------------

``make views`` builds every view from the repository. The repository keeps
the small ones under ``handoff/``, each headed as generated, and the
sign-off's rebuilt check holds each equal to a rebuild.

.. list-table::
   :header-rows: 1

   * - View
     - Where
   * - Abstract (LEF)
     - ``handoff/xpic.lef``
   * - Liberty at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C), each written in a session of its own
     - ``handoff/xpic_slow.lib``, ``xpic_typ.lib``, ``xpic_fast.lib``
   * - Constraints of each mode: func, shift, capture, mbist
     - ``handoff/xpic_func.sdc``, ``xpic_shift.sdc``, ``xpic_capture.sdc``,
       ``xpic_mbist.sdc``
   * - Chain description, opening with the test set-up
     - ``handoff/xpic_chains.txt``
   * - Spare cells with their masters and locations
     - ``handoff/xpic_spares.txt``
   * - Register map, machine-readable, the source of the interface
       specification's table
     - ``doc/registers.toml``
   * - GDS, final netlist, SPEF at slow, typical and fast
     - rebuilt by ``make views`` into ``build/gds/xpic.gds``,
       ``build/final/xpic.v`` and ``build/final/xpic_slow.spef``,
       ``xpic.spef``, ``xpic_fast.spef``; their SHA-256 in
       ``handoff/checksums.sha256`` (a SPEF's without its date line)

The GDS, the netlist and the parasitics are not kept, because they are
large build products that any rebuild gives again. The GDS carries no
timestamp, so the checksums hold for every rebuild. The integration notes
say which constraint lines the chip team replaces.

Figures
-------

Each figure comes from the layout of sign-off run 8 (run record Closure),
which the scripts of commit 016f178 build. No later commit changes an input
of the build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Setup slack at slow, func, capture and mbist / shift
     - +0.387 ns / +1.050 ns
     - sign-off run 8
   * - Hold slack at fast / slow
     - +0.078 ns / +0.276 ns
     - sign-off run 8
   * - Throughput and latency
     - 906 cycles a block (at most 1,024), 2,942 cycles (at most 4,096)
     - sign-off run 8, goals
   * - Die, core
     - 2461.92 x 1772.82 um (4,364,541 um2, goal at most 4,410,000), core
       2441.76 x 1750.14 um
     - sign-off run 8
   * - Cells
     - 43,771 after synthesis; 58,148 placed, 963,889 um2, 732 of them spare
     - sign-off run 8
   * - Utilization
     - 54.87% of the rows (specification 54%)
     - sign-off run 8
   * - Power and static IR drop, workload at typical
     - 116.8 mW, 0.41% (4.90 mV) against 1.6%
     - sign-off run 8
   * - Power and static IR drop, MBIST run
     - 115.3 mW, 0.41% (4.87 mV) against 2%
     - ``make signoff-mbist``
   * - Clock insertion and skew at slow
     - ``core_clk`` 1.909 ns and 0.306 ns, ``fabric_clk`` 0.468 ns and
       0.017 ns (limits 3.0 ns and 0.6 ns)
     - ``make check-clocks``
   * - Hold buffers
     - 454 cells, 0.49% of the cell area (limit 10%)
     - ``make check-hold-buffers``
   * - Scan enable arrival at slow
     - 4.637 ns (bound 9.0 ns)
     - ``make check-scan-enable``
   * - Flow's extraction against the sign-off's
     - median +0.001 ns, worst +0.037 ns (aim 0.05 ns)
     - ``make correlate-extraction``
   * - DRC, LVS, antenna, router violations
     - 0, clean, 0, 0
     - sign-off run 8
   * - Coverage, mutants
     - 99.18% of lines, 97.48% of branches; 30 of 30 and 20 of 20 in control
     - sign-off run 8
   * - Netlist simulations
     - shift, reset, MBIST through the TAP and scan write-then-read pass on
       the final netlist; shift and MBIST also with the delays of slow and
       fast
     - ``make final-netsim``, ``make sdf-sim``

Changes since the first sign-off
--------------------------------

The first pass signed off in sign-off run 6 (run record First sign-off).
Since then:

* 61 clusters of spare cells (732 cells) are placed and fixed before
  detailed placement and listed in the hand-off set.
* Every stage uses the kit's via resistance, wire values fitted to the
  kit's extraction and the sign-off's corner scaling, so the flow's timing
  meets the sign-off's within 0.05 ns on the final layout (run record
  Extraction against the sign-off's).
* Repair times the scan enable's tree, which no mode had timed, and the
  MBIST controller's enable into the wrappers' falling-edge launch flops,
  which the mbist mode had left untimed; the timed netlist simulations found
  both (run record Timing simulation).
* The stitcher keeps a synchronizer's first stage fed through an inverter
  away from a clock change in a chain.
* The integration notes require ``tap_tms`` high while ``tap_trst_n``
  rises, and the bench releases TRST at 11 phases around a TCK edge.
* The bench kills the two mutants that had survived, and checks every
  register against the register map.

Open items and known weaknesses
-------------------------------

Nothing that the requirements or the locked limits ask for is open, and the
sign-off has no pending row. These stay listed:

* Utilization is 54.87% of the rows against 54%. A core sized for 54% would
  need a die of about 4,434,000 um2, over the locked goal, so the outline
  stays frozen.
* The farthest 1% of the placed cells lie 154 to 182 um from a spare
  cluster, over the aim of about 150 um.
* No pattern set, fault coverage figure or test of the spare cells was
  produced: no pattern generator is on the machine. The chain description is
  the pattern generator's input.
* The timed netlist simulations cover the shift and MBIST benches at slow
  and fast only, without on-chip variation or clock uncertainty, and excuse
  checks at the three flops behind lockup latches in MBIST mode.
* The ECO still times the round that finds timing met on the sign-off's
  extraction, because the flow's extraction missed the 0.05 ns aim on an
  earlier layout.
* The bench leaves the TAP's Pause-IR and Exit2-IR states untested.
* The power figure leaves glitch power out, since its activity comes from a
  run without cell delays.
* After a scan shift the functional state is undefined until both resets.
* The sign-off's DRC ran without the kit's extra rules and without density
  checks, and the block has no metal fill; the SRAMs are black boxes in DRC
  and LVS.
* The final netlist's equivalence with the RTL is not a full proof: 479 of
  25,583 compare points rest on 20,000 random cycles.
* The run record Release lists every note of the release run.

Release runs
------------

A clean clone of the release commit, debbc64, with an empty build folder,
rebuilt the layout with ``make signoff`` in 25 minutes 36 seconds (sign-off
run 9): SIGNOFF PASS, 31 checks passed, every recorded figure equal to
sign-off run 8, the kept views and the checksums of the others equal to the
rebuild. ``signoff run signoff/xpic.toml --release`` then held every release
bar (sign-off run 10): SIGNOFF PASS, 31 checks passed, with no pending row.
The commit after debbc64 adds these records and changes no input of the
build.

Rebuilding
----------

With the tools that the README lists on the path and ``PDK_ROOT`` and
``FLOW_HOME`` set, in a clean clone::

    make signoff
    signoff run signoff/xpic.toml --release

``make signoff`` builds the layout and the views from an empty build
folder, runs the project's own checks, the netlist simulations with and
without delays and the MBIST power run, and ends with the whole sign-off,
whose rebuilt check compares the kept views with the new ones. The runs
repeat exactly at the fixed eight threads.
