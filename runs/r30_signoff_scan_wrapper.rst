====================================================================
R30 Sign-off after the scan harnesses share one wrapper
====================================================================

R30 ran ``make signoff`` at commit ``ccaa0df`` on a replaced machine, without ``--record``, to
see the three shipping configurations pass again after commit ``1f2275c`` moved the netlist
instance of the scan shift check's harness into ``tests/scan/scan_dut.sv``, which the scan exit
probe of run R29 shares. The layouts were those that R29 rebuilt from an empty build folder. make
ran no layout stage again, and made the syntheses of the ECO copies, the hand-off views and the
pictures, which that run had not made. The design,
constraints and flow are Release 1.6's. The run took 8,011 s, two sign-offs at a time at six
threads each, while CI ran on the same commit for its first 10 minutes.

Results
=======

::

    SIGNOFF PASS dsc_engine_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS dsc_engine_1200_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS dsc_engine_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    scan: PASS 8 chains, 12442 flops
    signoff: every step passed

record passed 17 of 17 items in each configuration, so every figure equals its row in
``runs/signoff.csv``: setup +12.4 ps and hold +4.7 ps in ``dsc_engine_eco2``, +9.5 and +7.2 ps in
``dsc_engine_1200_eco2``, and +13.3 and +6.2 ps in ``dsc_engine_compact``, whose workload power
is 29.41 mW. The scan shift check passed on all three final netlists with the shared wrapper.
CI on ``ccaa0df`` passed 15 of 15 steps in 599 s.

The layout pictures that make drew are byte-equal to the committed ones,
``runs/pictures/r23_eco2.png``, ``runs/pictures/r23_grade_eco2.png`` and
``runs/pictures/r26_compact.png``. The final databases were not compared byte by byte with those
of run R28, whose build folder was on the replaced machine.
