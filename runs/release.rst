Release
=======

Release 1.0 is commit debbc64. A clean clone of it, with an empty build
folder, rebuilt everything with ``make signoff`` (sign-off run 9) and then
ran the sign-off's release bars with ``signoff run signoff/xpic.toml
--release -j 8`` (sign-off run 10), both at eight threads. The clone stood
beside the locked limits, so the lock check compared them. The commit after
debbc64 adds this record and the notes below to the README and the release
notes, and changes no input of the build.

Sign-off run 9: ``make signoff`` from empty
-------------------------------------------

It took 25 minutes 36 seconds. It built the same layout as sign-off run 8:
the ECO's one round read func at slow +0.242 ns on the sign-off's
extraction and found nothing to repair. The project's own checks passed and
failed each on its broken layout, the netlist simulations passed with and
without delays and failed each on its broken netlist or delays, and the
MBIST power run read 115.3 mW. The whole sign-off then gave::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      11 of 11 items passed
    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       19 of 19 items passed
    figures: ... die_area_um2=4.3645e+06 core_area_um2=4.0981e+06 cell_area_um2=9.6389e+05
      wire_length_um=4.6614e+06 power_mw=116.79 period_ns=7.353 setup_slack_ns=0.38732
      hold_slack_ns=0.078226 timed_endpoints=66278 ...
    SIGNOFF PASS xpic: 31 passed; not applicable: frozen, levels, faults

Every recorded figure equals that of sign-off run 8, which the record check
held to within 2%. The 11 kept views equal the rebuilt ones, and so do the
checksums of the views that the repository does not keep. These are the
SHA-256 of the rebuild, equal to ``handoff/checksums.sha256``::

    08b51fb9fb7fd7776a2fa57f37d05166d320fafd9843dd4fa12e3139db620e57  build/gds/xpic.gds
    4983fc2217d3249fe439d3fa6fda3de700951f6f69e2260fa9ba6361ed463c43  build/final/xpic.v
    b92a3951e0c3d0e5e9ca192e8d4b0c50d7bba0f8fc3537e4fe332d14b9ec586f  build/final/xpic_slow.spef
    312508fea3e603f172efb5a84389a46649f09e92915deee0d16f19c42b722fb2  build/final/xpic.spef
    236707868a5c567f6f9d57657b739111a20d8e1d9e062bf7b95379cdc301030d  build/final/xpic_fast.spef

The GDS is 100,430,774 bytes. A SPEF's checksum leaves out its date line.

Sign-off run 10: the release bars
---------------------------------

It took 11 minutes 41 seconds on the build of run 9::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      11 of 11 items passed
    PASS  crossings    14 of 14 items passed
    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS xpic: 31 passed; not applicable: frozen, levels, faults

Its report marks the run as a release with no check left unrun, and every
release bar held. The configuration has no pending row, so nothing was open.

What the sign-off left out
--------------------------

The sign-off's notes in run 10 say what its checks did not judge. They stand
as limits of this release:

* DRC ran without the kit's extra rules, which a release of over 10,000
  cells leaves out, and without density checks; the block has no metal
  fill. The chip's own deck run and fill are still to come.
* The SRAM macros are black boxes in DRC and LVS.
* The equivalence of the final netlist with the RTL is not a full proof:
  479 of 25,583 compare points, among them bits of the forward engine's
  products, rest on 20,000 random cycles. Both equivalence checks compared with
  ``scan_enable`` at 0 and left the scan outputs out.
* Crossings: ``u_mbist.fail``, ``fabric_rst_n`` and ``tap_trst_n`` are
  listed with a reason and not verified; shift mode was not searched, and
  Gray coding, pulse widths and data stability are left to the bench.
* IR drop is static, with ideal supplies at the five taps of each rail.
  Power comes from a run without cell delays, so glitch power is left out.
* The router's checker skips some LEF58_ENCLOSURE rules, and nets with a
  non-default rule were held to the LEF's spacing.
* ``core_rst_n``, ``fabric_rst_n``, ``scan_enable`` and ``tap_trst_n`` are
  timed by a maximum delay alone, with no port budget.
