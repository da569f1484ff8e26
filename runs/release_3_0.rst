Release 3.0 rebuild and release runs
====================================

Sign-off run 22: ``make signoff`` from an empty build folder
------------------------------------------------------------

A clean clone of commit fa42892, whose build inputs equal those of the
release commit, beside the locked copy and with an empty build folder, ran
``make signoff`` in 6,035 s (101 minutes) at eight threads. It rebuilt and
signed off all four releases::

    SIGNOFF PASS xpic: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS xpic_1_1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS xpic_2_0: 32 passed; not applicable: levels, faults
    SIGNOFF PASS xpic_3_0: 32 passed; not applicable: levels, faults

The record check compared every figure with ``runs/signoff.csv``, and the
rebuilt check held the kept views of each release equal to the rebuild, so
1.0, 1.1 (whose ECO now takes its layer rule from the hook) and 2.0 build as
released. The 3.0 figures equal those of sign-off run 21::

    cell_area_um2=8.8846e+05 power_mw=85.575 setup_slack_ns=0.78774 hold_slack_ns=0.078635

Sign-off run 23: the release bars of 3.0
----------------------------------------

``signoff run signoff/xpic_3_0.toml --release`` on the build of this
checkout took 791 s: SIGNOFF PASS, 32 passed, no pending row. It notes that
the kit's extra rules are left out of a release of over 10,000 cells.

DRC with the kit's extra rules
------------------------------

``signoff run signoff/xpic_3_0_extra_rules.toml --only drc`` with its own
``--out`` on the 3.0 GDS passed its three items in 4,835 s, with no marker.
Density was not checked, as its note says.
