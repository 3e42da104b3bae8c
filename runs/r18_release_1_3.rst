=====================
R18 Release 1.3 run
=====================

R18 is the whole ``make signoff`` of commit ``be68e3d`` in a fresh clone beside the locked
limits, with an empty build folder and ``--release`` passed to the sign-off command. It is the
release run of Release 1.3. make built Release 1.0's layout from ``rtl/``, applied ECO 1 to its
final database, built the 1.2 GHz grade from its own synthesis at 833 ps, signed off the three
configurations, ran the project's own checks of each, and gave the power by part and the
leakage at SS. ``make handoff-check-selftest`` and ``make grade-handoff-check-selftest`` then
ran on the same build.

From the sign-off reports::

    SIGNOFF PASS dsc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dsc_engine_eco1: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  slack        42 of 42 items passed
    PASS  faults       5 of 5 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       17 of 17 items passed
    FAIL  bench        15 of 16 items passed
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      22 of 24 items passed
    figures: ... power_mw=31.137 period_ns=0.833 setup_slack_ns=0.012297 hold_slack_ns=0.007234 ...
    SIGNOFF FAIL dsc_engine_1200 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim

Every item that failed in the grade's configuration is the bench's reset_ack run, which ends on
the bench's own 300 us watchdog at 833 ps, and the coverage, mutants and gate-level items that
need it to pass. ``tb/pending`` lists each, and the release bars, under which nothing may be
open, fail them. Without ``--release`` the same layout gave SIGNOFF OPEN in run R17. The grade is
therefore not signed off, and the released configurations are.

From the end of ``make signoff``::

    SIGNOFF PASS dsc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    eco1-checks: every check passed
    lef_pins: PASS the outline and all 248 pins, shapes and layers equal
    grade-checks: every check passed
    power_parts: dsc_engine_1200, 342519 instances with fill, workload 53839 ns, power 31.14 mW
    power_parts: dsc_engine_1200_layer, 342519 instances with fill, workload 21908 ns, power 46.42 mW
    leakage: build/eco1/flow at the slow corner, 1.480 mW, the SRAMs' Liberty figures included
    leakage: build/grade1200/flow at the slow corner, 1.570 mW, the SRAMs' Liberty figures included
    signoff: some step failed
    make signoff exit 2 after 7130 s

The one step that failed is the grade's sign-off run under the release bars. Every own check of
the three layouts passed: clock insertion and skew with the macros, the Vt mix at every stage
and of each final netlist, utilization, the floorplan check, scan shift, the reset check, the
hand-off checks with the harness (the grade's with its reset bound held at the top), and the
grade's abstract against Release 1.0's. Both self-tests passed afterwards::

    self-test: PASS the check failed on both files
    self-test: PASS the check failed on each changed arc

The layouts and hand-off views
==============================

Releases 1.0 and 1.1 rebuild unchanged. Every file of ``build/handoff`` and
``build/eco1/handoff`` was compared with R14's build: the netlists, SPEF, abstracts, both
Liberty views, the SDC files and the Vt-mix reports are equal byte for byte, and the GDS files
are equal record by record once the dates of the library and of each structure are set aside,
as in R14 (the comparison is a short script run by hand, not committed, which reports the two
layouts' GDS files as different). The ``record`` check held all 17 figures of each of the three
configurations. The grade's netlist, SPEF, abstract, Liberty views and SDC files equal those of
run R17 byte for byte.

Before and after
================

==========================  ==================  ==================
Figure                      Release 1.1 (R14)   1.2 GHz grade (R18)
==========================  ==================  ==================
npu_clk period              943 ps              833 ps
Setup at SS, hold at FF     +12.3, +4.8 ps      +12.3, +7.2 ps
npu_clk insertion, skew     310.6, 51.1 ps      308.9, 42.4 ps
RVT, SLVT, final netlist    84.5%, 3.8%         81.5%, 4.4%
Utilization, scan netlist   53.7%               54.7%
Leakage at SS               1.480 mW            1.570 mW
Power, workload             29.51 mW            31.14 mW
Power, layer window         42.56 mW            46.42 mW
Cells, placed               59,469              62,144
==========================  ==================  ==================

CI on ``be68e3d`` (fresh clone, empty HOME) passed 12 steps in 715 s, the grade's five among
them.
