Release 1.1
===========

Release 1.1 is commit 997b3c6. A clean clone of it beside the locked limits,
with an empty build folder, rebuilt both releases with ``make signoff``
(sign-off run 13) and then ran the release bars of release 1.1 with
``signoff run signoff/xpic_1_1.toml --release -j 8`` (sign-off run 14), both
at eight threads. Release 1.0 stays at commit debbc64 (run record Release).
The commit after 997b3c6 adds this record and the notes that name it, and
changes no input of the build.

Sign-off run 13: ``make signoff`` from empty
--------------------------------------------

It took 43 minutes 30 seconds. It built release 1.0 as before and signed it
off, with the equivalence tool's full proof of its final netlist and that
proof's failure on the two bad inputs, then built the ECO on the 1.0
database, ran its own checks, the netlist simulations with and without
delays (shift, reset, MBIST through the TAP and scan write-then-read, at
slow and fast), the proof of the 1.1 netlist and its failure on the
miswired spare, and signed off release 1.1::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      11 of 11 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS xpic: 31 passed; not applicable: frozen, levels, faults

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      11 of 11 items passed
    PASS  frozen       13 of 13 items passed
    PASS  slack        72 of 72 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS xpic_1_1: 32 passed; not applicable: levels, faults

Every recorded figure of both releases lies within 2% of
``runs/signoff.csv``, and the kept views of both, checksums included, equal
the rebuild. The SHA-256 of the 1.1 views that the repository does not keep,
equal to ``handoff_1_1/checksums.sha256``::

    d5a0c6d81d31513df0a72bf9eb8b3ca06f28ab1462ccd32b41d973761e4a4132  build/v1_1/gds/xpic.gds
    64f9d7a86f6e2eb6c589f839648fc34877c0047941c7a6c0073dec66ab179e59  build/v1_1/final/xpic.v
    e4f1e0ab50f832fa0aae4e0a30680d886f75fa3aace850b2a04be8bf44d17696  build/v1_1/final/xpic_slow.spef
    a5c7a8ed885ad84d68bcece34d3f98dd2133fb992b6e18c3bcd08e074c9e1e80  build/v1_1/final/xpic.spef
    fd2ecd5525e06853f61d9a2c58f2bf9ce7aa690269accd825dc8318298126420  build/v1_1/final/xpic_fast.spef

The 1.1 GDS is 100,435,584 bytes. The 1.0 checksums equal
``handoff/checksums.sha256`` as released.

Sign-off run 14: the release bars of 1.1
----------------------------------------

It took 14 minutes 32 seconds on the build of run 13::

    PASS  frozen       13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          12 of 12 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       19 of 19 items passed
    figures: ... cell_area_um2=9.6389e+05 power_mw=116.79 setup_slack_ns=0.38735
      hold_slack_ns=0.077976 ...
    SIGNOFF PASS xpic_1_1: 32 passed; not applicable: levels, faults

Its report marks the run as a release with no check left unrun. The
configuration has no pending row. The extra rules that the release leaves
out ran once on the same GDS with no marker (run record Release 1.1 ECO).

What the sign-off left out
--------------------------

The notes of run 14 are those of release 1.0's release run (run record
Release), but for the equivalence: the equivalence tool now proves both
final netlists in full with registers free, while the sign-off's own RTL
check still rests 479 of 25,583 compare points on random cycles. Density is
not checked, the SRAMs are black boxes in DRC and LVS, crossings listed with
a reason are not verified, IR drop is static with ideal supplies, and glitch
power is left out.
