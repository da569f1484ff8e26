Extraction against the sign-off's
=================================

The flow's timing of the routed layout read more setup slack than the
sign-off on long wires, so every ECO round had to read the sign-off's
extraction. ``flow/correlate.tcl`` measures the gap. It times func at the slow
corner twice on the final layout, once with the flow's SPEF and once with the
sign-off's, and compares the setup slack of the 200 endpoints that are worst
by the sign-off's. It fails when one of them differs by more than 0.05 ns, or
when an input is missing or the sign-off's SPEF is older than the layout. You
run it from the project's root as the other back-end scripts run, with
``BUILD``, ``FLOW_PARASITICS`` (default ``build/final/xpic_slow.spef``) and
``SIGNOFF_PARASITICS`` (default ``build/signoff/xpic/parasitics``), which
``signoff run signoff/xpic.toml --only parasitics`` writes.

Cause
-----

The rules file was not the cause. The platform's rules are the kit's
``IHP_rcx_patterns.rules``, byte for byte. Coupling was not either, since
both timers count a coupling as grounded capacitance, so the share of a net's
capacitance that each extraction keeps as couplings does not move its timing.
Two settings differed.

* Via resistance. The platform's ``setRC.tcl`` gives Via1 to Via4 2 ohm per
  cut and the top vias 0.4 and 0.22 ohm, a tenth of the kit's technology LEF
  (20, 4 and 2.2 ohm). ``set_layer_rc -via`` writes these into the database's
  cut layers, and the extraction takes via resistance from there, because
  the rules hold none. The flow's nets had 3.8 times less resistance in all
  than the sign-off's.
* Corner capacitance. The kit's rules are nominal. The sign-off scales the
  extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one,
  which is the spread of the kit's minimum and maximum rule sets for Magic.
  The flow read one nominal SPEF at every corner, so at slow it saw 12% less
  capacitance.

The estimates before routing came from the same ``setRC.tcl``. Its layer
values fold the 2 ohm vias into Metal2 and Metal3 (2.5 and 1.5 ohm per um
against 0.44 in the rules), give Metal5 half its extracted capacitance and
Metal1 none, and hold for every corner.

Fix
---

No stage sources the platform's ``setRC.tcl`` any more. ``set_wire_values``
in ``flow/design.tcl`` gives every stage, placement included, the kit's
resistance per cut (Cont 22, Via1 to Via4 20, TopVia1 4, TopVia2
2.2 ohm), which the database then keeps, and estimates fitted to the kit's
extraction. The final stage extracts with the kit's rules file and writes
``xpic.spef`` (nominal) with ``xpic_slow.spef`` and ``xpic_fast.spef``
beside it, whose capacitance unit is 1.12 and 0.88 pF. Each corner's
Liberty view reads its own. The routing stage now reports its timing on the
same extraction after detailed routing, and an ECO round without
``SIGNOFF_PARASITICS`` extracts the layout in the same way.

The estimate values were fitted on the routed layout before the ECO, against
its nominal extraction with the kit's settings, and the flow multiplies their
capacitance by 1.12:

* Layer resistance is the rules' own, 0.69 ohm per um on Metal1 and 0.44 on
  Metal2 to Metal5.
* Layer capacitance is a least-squares fit of each net's extracted
  capacitance to its global route's length on each layer. The lengths came
  from ``estimate_parasitics -global_routing`` with 1 fF per um on one layer
  at a time. The fit gives 0.169, 0.162, 0.149 and 0.159 fF per um on Metal2
  to Metal5. Metal1 carries no routed signal and takes Metal2's value.
* The placement estimate's values come from its Steiner lengths, taken the
  same way from ``estimate_parasitics -placement``. Capacitance is that of
  the nets over 100 fF, 0.26 fF per um, which covers their detours round the
  macros. Resistance is 1.5 ohm per um, the wire's share on nets over 30 um
  once 20 ohm per via is taken off, because the estimate adds its own vias.
  Clock leaves take 0.145 fF and 2.6 ohm per um.
* Every scene gets the slow corner's values. Values that differ by scene
  made the router's estimate fall back to gcell centers, and short nets then
  read 2.3 times their extracted capacitance.

Results
-------

Setup at slow in func on the final layout, the 200 worst endpoints by the
sign-off's extraction (slack 0.108 to 0.606 ns). The difference is the
flow's slack less the sign-off's.

.. list-table::
   :header-rows: 1

   * - Flow's extraction
     - Median (ns)
     - Worst (ns)
     - Endpoints over 0.05 ns
   * - before
     - +0.206
     - +0.664
     - 200
   * - kit's via resistance only
     - +0.161
     - +0.559
     - 200
   * - corner capacitance only
     - +0.067
     - +0.316
     - 135
   * - after
     - +0.006
     - -0.072
     - 9

The same comparison on a second layout, the routed one before the ECO
(sign-off slack -0.293 to 0.463 ns), and for hold at fast on the final
layout, with a copy of the script turned to hold and the fast views:

.. list-table::
   :header-rows: 1

   * - Comparison
     - Before, median / worst (ns)
     - After, median / worst (ns)
   * - setup at slow, routed layout before the ECO
     - +0.261 / +0.651
     - +0.014 / +0.103
   * - hold at fast, final layout
     - +0.017 / +0.044
     - +0.001 / +0.006

An ECO round on the final layout read func at slow as the sign-off extracts
it and as the flow now does::

    ECO round 1, as the sign-off extracts it: scene, setup WNS, setup TNS, hold WNS, hold TNS (ns)
    func_slow          0.108       0.000     0.243       0.000
    func_fast          2.049       0.000     0.064       0.000
    ECO round 1, as the flow extracts it: scene, setup WNS, setup TNS, hold WNS, hold TNS (ns)
    func_slow          0.106       0.000     0.248       0.000
    func_fast          2.052       0.000     0.066       0.000

The estimates against the extraction of the routed layout before the ECO, at
slow, on the same 200 endpoints:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Before, median / worst (ns)
     - After, median / worst (ns)
   * - global routes
     - +0.438 / +1.000
     - +0.027 / -1.328
   * - placement
     - +0.807 / +2.264
     - +0.079 / +1.098

The estimates now sit near the extraction on the median. Single nets still
differ, because a global route or a Steiner tree does not know the detailed
route's layers and detours. The worst global route case is a chain of weak
cells with 1.9 ns edges, whose two long nets the estimate gives 30% more
capacitance.

Limits
------

The aim of 0.05 ns is not reached, and ``flow/correlate.tcl`` fails on the
final layout::

    Difference, flow less sign-off: median +0.006 ns, worst -0.072 ns, 9 endpoints over 0.05 ns
    u_weight.coupled_ri[30]$_DFF_P_/D                               +0.470    +0.542    -0.072
    u_wgt_bank_0.data_launch[11]$_DFF_N_/D                          +0.487    +0.435    +0.053
    FAIL worst difference -0.072 ns is over 0.05 ns

With the same rules and cut resistances, the flow's extraction engine still
differs from the sign-off's (OpenROAD's). It gives each via landing about
0.05 fF more, so nets under 2 fF read 17% more capacitance, and nets over
100 fF read 1% less, up to 6% on some. Paths of many short nets are thus up to
0.07 ns pessimistic, and long nets behind weak drivers up to 0.05 ns (final
layout) and 0.10 ns (layout before the ECO) optimistic. None of the
extraction's own settings closed it. A context depth of 1 moved the worst to
+0.089 ns and one of 2 to -0.066 ns, and the coupling threshold (0 and 1 fF),
the coupling reach (3 and 20 tracks) and a resistance limit of 10 ohm changed
the summed capacitance of each size class of nets by under 0.5%. A constant
scale on the capacitance cannot serve both ends either, since 1.10 at slow
read +0.114 ns on the long-wire paths.

The ECO therefore keeps the sign-off's extraction for the round that finds
timing met. Earlier rounds can run on the flow's own extraction, which saves
the sign-off's extraction of about 200 s per round.

The first two tables were measured on the layout of sign-off run 6, before
the fix, by re-extracting it. The flow was then run from placement with the
new values, and with the spare cells, to the layout of sign-off run 8 (run
record Closure), and ``make correlate-extraction`` compared the two
extractions of that routed layout::

    Worst 200 endpoints by the sign-off's parasitics, slack 0.242 to 0.594 ns
    Difference, flow less sign-off: median +0.001 ns, worst +0.037 ns, 0 endpoints over 0.05 ns
    PASS worst difference +0.037 ns is within 0.05 ns

On that layout the aim is met. The routing stage's own extracted timing read
func at slow +0.235 ns against the sign-off extraction's +0.242 ns in the ECO's
first round. The ECO still reads the sign-off's extraction for the round that
finds timing met, because the residual above depends on the layout's nets and
is proven only on the layout that it was measured on. Setup at fast and hold
at slow were not compared.
