Release 4.0: clean rebuild, release run and extra-rule DRC
==========================================================

Clean rebuild of all five releases (run 25)
-------------------------------------------

A clean clone of commit 50e20b0, beside the locked folder so that the lock
check applies, with an empty build folder and an empty ``HOME``, ran
``make signoff`` at eight threads in 8,329 s (139 minutes). It rebuilt and
signed off every release in turn, each with its views, own checks, netlist simulations,
equivalence proofs and MBIST power run ahead of its whole sign-off:

=======  =======================  =========  ==================
Release  Sign-off verdict         Wall time  Configuration
=======  =======================  =========  ==================
1.0      SIGNOFF PASS, 31 passed  1,632 s    ``xpic.toml``
1.1      SIGNOFF PASS, 32 passed  1,129 s    ``xpic_1_1.toml``
2.0      SIGNOFF PASS, 32 passed  1,672 s    ``xpic_2_0.toml``
3.0      SIGNOFF PASS, 32 passed  1,946 s    ``xpic_3_0.toml``
4.0      SIGNOFF PASS, 32 passed  1,950 s    ``xpic_4_0.toml``
=======  =======================  =========  ==================

The times are the spans between the starts of the releases' lines in the
run's log, so 1.0's includes the clone's synthesis and its whole layout. The
extra-rule DRC below ran at the same time on four threads, from the first
minutes of the run into 3.0's line, so the times are not those of an idle
machine. The rebuilt check of
each release held its committed views equal to the rebuild (11 of 11 for 1.0,
1.1, 2.0, 3.0 and 4.0), so the released views of 1.0 to 3.0 are unchanged,
and the record check held each release's figures within 2% of
``runs/signoff.csv``; 4.0's equal those of sign-off run 24.

Lines of the 4.0 sign-off in that run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 47 s
    PASS  frozen       4 of 4 items passed, 165 s
    PASS  slack        72 of 72 items passed, 306 s
    PASS  power        5 of 5 items passed, 378 s
    PASS  clocks       44 of 44 items passed, 556 s
    PASS  ir           2 of 2 items passed, 572 s
    PASS  gatesim      24 of 24 items passed, 727 s
    PASS  mutants      2 of 2 items passed, 806 s
    PASS  lvs          12 of 12 items passed, 939 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=9.1739e+05 ... power_mw=102.62 period_ns=6.25 setup_slack_ns=0.16996 hold_slack_ns=0.086129 ...
    SIGNOFF PASS xpic_4_0: 32 passed; not applicable: levels, faults

Release run of 4.0 (run 26)
---------------------------

``signoff run signoff/xpic_4_0.toml --release`` in the same checkout after
run 25 took 813 s and held every release bar, with no pending row::

    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=102.62 period_ns=6.25 setup_slack_ns=0.16996 hold_slack_ns=0.086129 ...
    SIGNOFF PASS xpic_4_0: 32 passed; not applicable: levels, faults

Extra-rule DRC on the 4.0 GDS
-----------------------------

``signoff run signoff/xpic_4_0_extra_rules.toml --only drc --out
build/v4_0/signoff/drc_extra -j 4``, on the GDS of sign-off run 24's layout,
took 5,038 s::

    PASS  drc          3 of 3 items passed, 5038 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    gds/wires 0 shapes of the database are missing from the GDS
    gds/cells 0 cells differ between the GDS and the database
    deck ran 862 KLayout rules

No marker. Density is not checked and the SRAMs are black boxes, as in the
earlier releases.
