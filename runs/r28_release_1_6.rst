=====================
R28 Release 1.6 run
=====================

R28 is the whole ``make signoff`` of commit ``5d5b2e4`` in a fresh clone beside the locked
limits, with an empty build folder and ``--release`` passed to the sign-off command. It is the
release run of Release 1.6. make built Release 1.0's layout, ECO 1 on it, the 1.2 GHz grade,
ECO 2 on both, and the derivative ``dsc_engine_compact`` from its own synthesis, then signed off
the three shipping configurations two at a time at six threads each: ``dsc_engine_eco2`` and
``dsc_engine_1200_eco2`` first, and ``dsc_engine_compact`` once one of them had ended. It then
ran the project's own checks of every layout, the leakage, the worst path of each class and the
paths into busy.

From the sign-off reports and the end of ``make signoff``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dsc_engine_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dsc_engine_1200_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       6 of 6 items passed, 302 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dsc_engine_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    eco2-checks: every check passed
    grade-eco2-checks: every check passed
    compact-checks: every check passed
    leakage: build/compact/flow at the slow corner, 1.490 mW, the SRAMs' Liberty figures included
    signoff: every step passed
    make signoff exit 0 after 7843 s

``record`` held all 17 figures of each configuration against ``runs/signoff.csv``, and every
figure of the derivative's report equals run R26's, so the figures of the README and of R26's
record stand for Release 1.6. The used memory, sampled every 20 s, stayed at or below
34.2 GB, against 45.7 GB and a stopped run in R27.

Rebuilt layouts
===============

The final DEFs and netlists of all six layouts that R28 built (Release 1.0, Release 1.1, the
grade, both ECO 2 layouts and the derivative) equal, byte for byte, those of run R26 in the
project's build folder, and the GDS files of the four layouts with GDS (both ECO 2 layouts, the
grade and the derivative) differ from R26's only in the date fields of their library and
structure headers. The five released layouts' DEFs and netlists also equal those of a build of
Release 1.5's commit ``597e0c7`` (run R26's record). The derivative's layout picture equals the
committed ``r26_compact.png``. The comparison was made by hand with sha256sum, cmp and a
record-by-record reading of the GDS, and is not committed.

CI
==

``.ci/run`` on commit ``5d5b2e4`` in a fresh clone with an empty HOME passed its 15 steps in
630 s, while R28's layout stages shared the machine. On commit ``2530c01``, whose build inputs
equal the release's, it passed its 15 steps in 474 s alone on the machine.

Not covered
===========

The three older configurations (``dsc_engine``, ``dsc_engine_eco1`` and ``dsc_engine_1200``)
were rebuilt, and their DEFs compared, but not signed off whole; their sign-off runs by name
(README, section Building and checking).
