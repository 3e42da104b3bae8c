=====================
R20 Release 1.4 run
=====================

R20 is the whole ``make signoff`` of commit ``529de9c`` in a fresh clone beside the locked
limits, with an empty build folder and ``--release`` passed to the sign-off command. It is the
release run of Release 1.4, the first with the bench that reaches each clock phase within two
hclk edges at any npu_clk period (run R19). make built Release 1.0's layout from ``rtl/``,
applied ECO 1 to its final database, built the 1.2 GHz grade from its own synthesis at 833 ps,
signed off the three configurations, ran the project's own checks of each, and gave the power by
part and the leakage at SS. ``make handoff-check-selftest`` and ``make
grade-handoff-check-selftest`` then ran on the same build. Four threads, as in every release
run.

From the sign-off reports::

    SIGNOFF PASS dsc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dsc_engine_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS dsc_engine_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The grade's items that run R18 failed under the release bars, each from the grade's report:

=========  ==========================================================================
Check      R20, grade at 833 ps
=========  ==========================================================================
bench      16 of 16 items passed (R18: 15 of 16, reset_ack on its watchdog)
gatesim    24 of 24 items passed (R18: 22 of 24)
coverage   lines 100% (970 of 970), branches 100% (391 of 391) (R18: not judged)
mutants    30 of 30 caught, control mutants 20 of 20, 100% and 100% (R18: not judged)
faults     5 of 5 planted faults caught, as in the two released configurations
record     17 of 17 figures held, in each of the three configurations
=========  ==========================================================================

From the end of ``make signoff``::

    eco1-checks: every check passed
    lef_pins: PASS the outline and all 248 pins, shapes and layers equal
    grade-checks: every check passed
    power_parts: dsc_engine_1200, ... power 31.14 mW
    power_parts: dsc_engine_1200_layer, ... power 46.42 mW
    leakage: build/eco1/flow at the slow corner, 1.480 mW, the SRAMs' Liberty figures included
    leakage: build/grade1200/flow at the slow corner, 1.570 mW, the SRAMs' Liberty figures included
    signoff: every step passed
    make signoff exit 0 after 8160 s

The power lines are shortened here; their figures, and the 51.71 mW of Release 1.0 and the
29.51 and 42.56 mW of Release 1.1, are those of run R18. Both self-tests passed afterwards, each
by failing the hand-off check on its changed input as it should.

No figure of the ``record`` check moved, so no row of ``runs/signoff.csv`` was written with
``--record``: the grade's rows are those written in run R17.

The layouts and hand-off views
==============================

R18's build folder did not survive, so the reference was a rebuild of R18's commit ``be68e3d``
on the same machine, in a clone of its own (the three layouts and their hand-off views, 714 s).
A short script run by hand, and not committed, compared every file of the three hand-off folders
of R20 with the rebuild's; it was first seen to fail on a copy with one LEF byte changed and on
one with one GDS byte changed, and to pass one that differed only in a GDS date.

* ``build/handoff``, ``build/eco1/handoff`` and ``build/grade1200/handoff``: the netlists, SPEF,
  abstracts, Liberty views, SDC files and Vt-mix reports are equal byte for byte. The GDS files
  are equal record by record once the dates of the library and of each structure are set aside
  (10,263,077, 10,269,163 and 10,445,820 records).
* The only other differences are the timing tools' own logs of the Liberty views,
  ``dsc_engine_slow.log`` and ``dsc_engine_fast.log``, whose lines differ in run-time memory
  figures alone.
* The three layout pictures (``6_final.png`` of the release, ECO 1 and the grade) equal the
  committed ``runs/pictures/r10_release.png``, ``r11_eco1.png`` and ``r17_grade1200.png`` byte for
  byte, so this record adds no picture: the grade's layout is the one shown in run R17's record.

What this run does not show: the comparison is against a rebuild, not against R18's own files,
and the R19 hand runs at periods other than 833 and 943 ps are not part of the sign-off list, so
design review row G7 (a random run that fails at 800 ps) stays open.

CI on ``529de9c`` (fresh clone, empty HOME) passed 12 steps in 1,166 s: model 5, signoff-function
300, eco1-function 275, flow 44, equivalence 18, floorplan 10, early 95, grade-function 238 (with
the grade's coverage and mutants), grade-flow 42, grade-equivalence 15, grade-floorplan 11 and
grade-early 99 s.

Run R21 repeated this run on a replaced machine, where R20's build folder did not survive, and
gave the same verdicts and figures; its record quotes the report lines in full.
