Release 2.0
===========

Release 2.0 is commit 91f87e9. A clean clone of it with an empty build
folder rebuilt and signed off all three releases with ``make signoff``
(sign-off run 18), and then ran the release bars of release 2.0 with
``signoff run signoff/xpic_2_0.toml --release -j 8`` (sign-off run 19),
both at eight threads and with an empty ``HOME``. Releases 1.0 (commit
debbc64) and 1.1 (commit 997b3c6) stay as released. The commits after
91f87e9 add this record, the extra-rule DRC record and the notes that name
them, and change no input of the build.

Sign-off run 18: ``make signoff`` from empty
--------------------------------------------

It took 74 minutes (4,438 s). It built release 1.0 and signed it off, with
the equivalence tool's full proof of its final netlist and that proof's
failure on two bad inputs, then built the 1.1 ECO on the 1.0 database and
signed off 1.1, then built release 2.0 from its patched sources through
every layout stage in ``build/v2_0``, ran its own checks (the spare check's
failure on a broken layout among them), its netlist simulations with and
without delays, its MBIST power run and the proof of its netlist with that
proof's failure against the 1.1 RTL, and signed it off::

    SIGNOFF PASS xpic: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS xpic_1_1: 31 passed; not applicable: lock, levels, faults

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      11 of 11 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        72 of 72 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS xpic_2_0: 32 passed; not applicable: levels, faults

The locked copies were not beside the clone while 1.0 and 1.1 were signed
off, so their lock checks had nothing to compare (not applicable). They
were beside it for the 2.0 sign-off and the release run, whose lock checks
passed on the same files.
Every recorded figure of the three releases lies within 2% of
``runs/signoff.csv``, and the kept views of each, checksums included, equal
the rebuild. The 2.0 figures equal those of sign-off run 17::

    cell_area_um2=9.1245e+05 setup_slack_ns=0.64131 hold_slack_ns=0.070983 power_mw=104.17

Own checks and simulations of 2.0 in the same run::

    Spares: 792 cells in 88 clusters, 1.45% of 54571 placed cells
    Reach: median 65 um, 99% within 130 um, farthest 146.7 um at _47140_ (951.4, 712.5)
    check_spares failed on the broken layout, as it must
    scan: PASS, 16 chains, every latency equals the flop count, four flushes intact
    mbist: PASS, 14 macros, 0 faults expected and found

The equivalence proof of the 2.0 final netlist passed with 4,124 compare
points, and the proof against the 1.1 RTL failed at ``u_tap.data_shift[28]``,
as it must. The tools' own lines are in ``tools/README.rst``.

The 2.0 GDS is 99,245,682 bytes, and the views that the repository does not
keep hash as ``handoff_2_0/checksums.sha256`` gives.

Sign-off run 19: the release bars of 2.0
----------------------------------------

It took 13 minutes 26 seconds (806 s) on the build of run 18, with the
report's ``release`` flag set and no pending row::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      11 of 11 items passed
    PASS  frozen       4 of 4 items passed
    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          12 of 12 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS xpic_2_0: 32 passed; not applicable: levels, faults

Its notes are those of the earlier releases: crossings listed with a reason
and not verified, static IR with ideal supplies, glitch power left out, the
router checker's skipped rules, the SRAMs as black boxes in DRC and LVS, and
the sign-off's RTL check resting 478 of 25,583 compare points of 2.0 on
20,000 random cycles. The kit's extra rules ran once on the 2.0 GDS with no
marker (run record Release 2.0 area recovery).

Not run here: the extraction check (``make v2_0-correlate-extraction``),
which ``make signoff`` leaves out, as it does for 1.0; it gave a worst
difference of -0.070 ns on the build of sign-off run 17.
