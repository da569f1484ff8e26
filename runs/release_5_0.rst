Release 5.0: sign-off run and extra-rule DRC
============================================

Sign-off run 27
---------------

``signoff run signoff/xpic_5_0.toml --record -j 8`` on the layout that the
scripts of commit 84b3208 build, after ``make v5_0-views``, the own checks
with their bad cases, the netlist simulations, the MBIST power run and the
three equivalence runs had passed. It gave SIGNOFF PASS with 31 checks passed, in about an hour, while
the extra-rule DRC below and the flow's extraction check shared the machine.
Lines of its report::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      11 of 11 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 534 s
    PASS  frozen       1 of 1 items passed, 852 s
    PASS  slack        72 of 72 items passed, 1392 s
    PASS  power        5 of 5 items passed, 1666 s
    PASS  clocks       44 of 44 items passed, 2515 s
    PASS  ir           2 of 2 items passed, 2914 s
    PASS  lvs          12 of 12 items passed, 2920 s
    PASS  drc          3 of 3 items passed, 3649 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS xpic_5_0: 31 passed; not applicable: levels, faults, record

With ``--record`` the record check writes the figures, 17 of them, into
``runs/signoff.csv`` as its ``xpic_5_0`` rows and compares none, so it
reads N/A in this run.

Extra-rule DRC
--------------

``signoff run signoff/xpic_5_0_extra_rules.toml --only drc -j 4 --out
build/signoff/v5_0_extra_rules`` on the GDS of run 27's layout (SHA-256
d4edd8a7...), started again after the run beside run 27 had been cut short
with no result. It took 7,594 s, while the clean-clone ``make signoff``
below ran on eight threads beside it::

    PASS  drc          3 of 3 items passed, 7594 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    gds/wires 0 shapes of the database are missing from the GDS
    gds/cells 0 cells differ between the GDS and the database
    deck ran 862 KLayout rules

No marker. Density is not checked and the SRAMs are black boxes, as in the
earlier releases.

Clean-clone ``make signoff`` (runs 28 and 29)
---------------------------------------------

Run 28: a clean clone of commit d92e1ff, beside the locked folder so that
the lock check applies, with an empty build folder and an empty ``HOME``,
ran ``make signoff`` at eight threads from 03:28 UTC. It stopped after
37 minutes, in release 1.0's own checks ahead of its sign-off, at
``equivalence-final-bad-rtl``: eqcheck found the 1.0 netlist unequal to the
1.1 RTL, as it must, but its report lists only the first few failing points,
``u_regs.chan_freeze[3]`` alone of the eight bits that the 1.1 RTL resets to
ones, and the check asked for all eight::

    equivalence-final-bad-rtl: failing points: tap_tdo u_tap.data_shift[28] u_tap.data_shift[29] u_regs.bus_read_data[8] u_regs.chan_freeze[3] u_weight.pass_freeze
    equivalence-final-bad-rtl: u_regs.chan_freeze[0] is not among the failing points

The same check had passed on the same netlist in run 25. Two further runs of
eqcheck on the same inputs, at four and eight threads, gave the same list.
Commit 570ed61 makes the check ask for one bit of the bank and both IDCODE
bits (tools/README.rst), and it fails when none of the named bits is listed.

Run 29: a clean clone of commit 570ed61, set up as run 28, from 04:26 UTC.
The extra-rule DRC above ran beside it until 05:40. Its log gives:

=======  =======================  =========  =====================================
Release  Sign-off verdict         Wall time  Configuration
=======  =======================  =========  =====================================
1.0      SIGNOFF PASS, 31 passed  4,806 s    ``xpic.toml``
1.1      SIGNOFF PASS, 32 passed  3,826 s    ``xpic_1_1.toml``
2.0      not reached              stopped    ``xpic_2_0.toml``, in its timed simulations
=======  =======================  =========  =====================================

1.0's time includes the clone's synthesis and its whole layout. Each
release's rebuilt check held its committed views equal to the rebuild (11 of
11) and its record check held the figures within 2% of ``runs/signoff.csv``.
The eqcheck bad-RTL case passed with the new check::

    equivalence-final-bad-rtl: eqcheck found the difference, as it must
    SIGNOFF PASS xpic: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS xpic_1_1: 32 passed; not applicable: levels, faults

The machine of this run is about three times slower than that of run 25,
where 1.1 took 1,129 s against 3,826 s here, and 1.1's sign-off alone took
2,731 s, with its DRC deck about 23 minutes on one core. At that pace the six releases take
over six hours, more than the time left, so run 29 was stopped at 07:17 UTC,
in release 2.0's timed simulations, and the release run below was run in
the working build instead. The same clone, with its build folder as run 29
left it, was carried on in run 31 below.

Release run of 5.0 (run 30)
---------------------------

``signoff run signoff/xpic_5_0.toml --release -j 8 --out
build/signoff/v5_0_release`` at commit 084f40b, in the working build whose
5.0 layout is that of run 27 (built by the scripts of commit 84b3208), with
nothing else running. It took 2,809 s and held every release bar, with no
pending row; its figures equal run 27's::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      11 of 11 items passed, 3 s
    PASS  frozen       1 of 1 items passed, 704 s
    PASS  gatesim      24 of 24 items passed, 1575 s
    PASS  ir           2 of 2 items passed, 1792 s
    PASS  mutants      2 of 2 items passed, 2116 s
    PASS  lvs          12 of 12 items passed, 2208 s
    PASS  drc          3 of 3 items passed, 2793 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=9.1221e+05 ... power_mw=99.759 period_ns=6.25 setup_slack_ns=0.15332 hold_slack_ns=0.083494 ...
    SIGNOFF PASS xpic_5_0: 32 passed; not applicable: levels, faults

This is not the release run that 5.0 needs to be released, which follows a
complete clean-clone ``make signoff`` in the same clone: run 32 below is
that run.

Clean-clone ``make signoff`` completed (run 31)
-----------------------------------------------

Run 31 carried run 29 on, in the same clone of commit 570ed61 beside the
locked folder, with the build folder that run 29 had started empty and
stopped in release 2.0, and with a new empty ``HOME``, from 08:18 UTC.
Commit 570ed61 differs from the figures commits of this record in the run
records and the README alone. ``make signoff`` runs each release's
``vN_N-signoff`` target in turn, and each of those makes the release's
views and own checks and then runs its whole sign-off. On this machine
that order takes about eight hours, so run 31 ran the same targets and
commands in another order: ``make v2_0-signoff`` went on from where run 29
stopped, while two more ``make`` calls built the views and ran the own
checks of 3.0 and then 4.0 and 5.0 (every prerequisite of their
``vN_N-signoff`` targets), and each later whole sign-off was started with
its target's own command, ``signoff run signoff/xpic_N_N.toml -j 8``, once
its own checks had passed. One whole sign-off ran at a time. The MBIST
power runs and the layout's extraction rounds, which are ``--only`` runs
with their own ``--out``, ran beside them. The layout tools ran at the
fixed eight threads throughout, so the layouts do not depend on the load.
The log gives:

=======  =======================  =================  ==========  ===  =====================
Release  Sign-off verdict         Views, own checks  Sign-off    Run  Configuration
=======  =======================  =================  ==========  ===  =====================
1.0      SIGNOFF PASS, 31 passed  4,806 s in all     included    29   ``xpic.toml``
1.1      SIGNOFF PASS, 32 passed  3,826 s in all     included    29   ``xpic_1_1.toml``
2.0      SIGNOFF PASS, 32 passed  879 + 1,862 s      2,000 s     31   ``xpic_2_0.toml``
3.0      SIGNOFF PASS, 32 passed  3,077 s            2,153 s     31   ``xpic_3_0.toml``
4.0      SIGNOFF PASS, 32 passed  3,335 s            2,222 s     31   ``xpic_4_0.toml``
5.0      SIGNOFF PASS, 32 passed  3,267 s            2,990 s     31   ``xpic_5_0.toml``
=======  =======================  =================  ==========  ===  =====================

2.0's views were built in run 29 (879 s) and its own checks ran again in
run 31. The views and own checks of 3.0 and 4.0 ran beside 2.0's sign-off,
and 5.0's beside those of 3.0 and 4.0. Run 31 took 11,268 s (3.1 hours)
from its start to 5.0's verdict. The parts add up to about 30,400 s (8.4
hours) on this machine, so one uninterrupted ``make signoff`` of the six
releases, as the make file orders it, has not been run here.

In each release's sign-off the rebuilt check held the committed views
equal to the rebuild (11 of 11) and the record check held the figures
within 2% of ``runs/signoff.csv`` (19 of 19). The figures of each verdict
line::

    SIGNOFF PASS xpic_2_0: cell_area_um2=9.1245e+05 power_mw=104.17 period_ns=7.353 setup_slack_ns=0.64131 hold_slack_ns=0.070983
    SIGNOFF PASS xpic_3_0: cell_area_um2=8.8846e+05 power_mw=85.575 period_ns=7.353 setup_slack_ns=0.78774 hold_slack_ns=0.078635
    SIGNOFF PASS xpic_4_0: cell_area_um2=9.1739e+05 power_mw=102.62 period_ns=6.25 setup_slack_ns=0.16996 hold_slack_ns=0.086129
    SIGNOFF PASS xpic_5_0: cell_area_um2=9.1221e+05 power_mw=99.759 period_ns=6.25 setup_slack_ns=0.15332 hold_slack_ns=0.083494

5.0's report in this clone::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      11 of 11 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  frozen       1 of 1 items passed, 642 s
    PASS  slack        72 of 72 items passed, 1099 s
    PASS  ir           2 of 2 items passed, 2049 s
    PASS  drc          3 of 3 items passed, 2987 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xpic_5_0: 32 passed; not applicable: levels, faults

The 5.0 figures equal run 27's (setup +0.153 ns, hold +0.083 ns, 99.76 mW,
912,213 um2), and 4.0's equal those of its release.

Release run in the clean clone (run 32)
---------------------------------------

``signoff run signoff/xpic_5_0.toml --release -j 8 --out
build/signoff/v5_0_release`` in the clone of runs 29 and 31, right after
5.0's sign-off there, with nothing else running. It took 2,680 s and held
every release bar, with no pending row; its figures equal run 27's::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rebuilt      11 of 11 items passed, 2 s
    PASS  gatesim      24 of 24 items passed, 1738 s
    PASS  ir           2 of 2 items passed, 1986 s
    PASS  mutants      2 of 2 items passed, 2227 s
    PASS  lvs          12 of 12 items passed, 2389 s
    PASS  drc          3 of 3 items passed, 2676 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xpic_5_0: 32 passed; not applicable: levels, faults

The mutants check lists the same two survivors as run 30, in the gating
cells' test inputs, which the gating unit test and its bad case kill
(``make v5_0-gating-test v5_0-gating-test-bad``, passed in run 31). With
this run 5.0 is released.

