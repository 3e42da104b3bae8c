===============================
R21 Release 1.4 run, repeated
===============================

R21 repeats run R20, the release run of Release 1.4, on a replaced machine: the whole ``make
signoff`` of commit ``529de9c`` in a fresh clone beside the locked limits, with an empty build
folder, four threads and ``--release`` passed to the sign-off command, followed by ``make
handoff-check-selftest grade-handoff-check-selftest`` on the same build. R20's build folder did
not survive the change of machine, so R21 gives the report lines that R20's record could only
summarize, and shows that the release rebuilds on this machine with the sign-off command as now
installed. A CI run of commit ``208bb5b`` shared the machine for its first 29 minutes.

From the sign-off reports::

    SIGNOFF PASS dsc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dsc_engine_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS dsc_engine_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The grade's function checks, from its report::

    PASS  coverage     3 of 3 items passed, 1948 s
    PASS  bench        16 of 16 items passed, 1959 s
    PASS  gatesim      24 of 24 items passed, 3040 s
    PASS  mutants      2 of 2 items passed, 3171 s
    PASS  faults       5 of 5 items passed, 445 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=31.137 period_ns=0.833 setup_slack_ns=0.012297 hold_slack_ns=0.007234 ...

and the item texts of its coverage and mutants checks::

    lines     100 % (at least 90), 970 of 970 covered
    branches  100 % (at least 90), 391 of 391 covered
    all       100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    control   100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

Release 1.0's and Release 1.1's configurations passed the same six checks, with slack of +13.6
and +5.8 ps (Release 1.0) and +12.3 and +4.8 ps (Release 1.1) at SS and FF. Every
``record`` check held all 17 figures, so no figure moved.

From the end of ``make signoff`` and the self-tests::

    eco1-checks: every check passed
    lef_pins: PASS the outline and all 248 pins, shapes and layers equal
    grade-checks: every check passed
    power_parts: dsc_engine, 348248 instances with fill, workload 55989 ns, power 51.71 mW (parts add up to 51.71 mW)
    power_parts: dsc_engine_eco1, 348093 instances with fill, workload 55989 ns, power 29.51 mW (parts add up to 29.51 mW)
    power_parts: dsc_engine_eco1_layer, 348093 instances with fill, workload 23983 ns, power 42.56 mW (parts add up to 42.56 mW)
    power_parts: dsc_engine_1200, 342519 instances with fill, workload 53839 ns, power 31.14 mW (parts add up to 31.14 mW)
    power_parts: dsc_engine_1200_layer, 342519 instances with fill, workload 21908 ns, power 46.42 mW (parts add up to 46.42 mW)
    leakage: build/eco1/flow at the slow corner, 1.480 mW, the SRAMs' Liberty figures included
    leakage: build/grade1200/flow at the slow corner, 1.570 mW, the SRAMs' Liberty figures included
    signoff: every step passed
    make signoff exit 0 after 15758 s
    self-test: PASS the check failed on both files
    self-test: PASS the check failed on each changed arc
    self-test: PASS the check failed on both files
    self-test: PASS the check failed on each changed arc

Every figure equals R20's. The three layout pictures equal the committed
``runs/pictures/r10_release.png``, ``r11_eco1.png`` and ``r17_grade1200.png`` byte for byte, so
this record adds no picture. R21's hand-off views were not compared file by file with R20's or
R18's, neither of whose build folders survived; the equal pictures, the equal ``record``
figures and the passing hand-off checks are what show that the layouts are unchanged.

R21 took 15,758 s against R20's 8,160 s on the earlier machine. CI shared the machine for 29
minutes of it, and the machine itself is slower: CI of commit ``85d9826`` alone took 1,761 s
here, against 1,166 s for commit ``529de9c`` on the earlier machine, with the same steps. Where
the rest of the time went was not examined.
