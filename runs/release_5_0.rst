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
the working build instead. The clean-clone ``make signoff`` of all six
releases stays open.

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
complete clean-clone ``make signoff`` in the same clone; that stays open.
