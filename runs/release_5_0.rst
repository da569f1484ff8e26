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

Not run yet
-----------

The clean-clone ``make signoff`` of all six releases and
``signoff run signoff/xpic_5_0.toml --release``.
