=====================
R14 Release 1.2 run
=====================

R14 is the whole ``make signoff`` of commit ``fc2e436`` in a fresh clone beside the locked
limits, with an empty build folder and ``--release`` passed to the sign-off command. It is the
release run of Release 1.2. make built Release 1.0's layout from ``rtl/``, applied ECO 1 to its
final database, signed off both configurations with Release 1.2's testbench, ran the project's
own checks of each, and gave the power by part. ``make handoff-check-selftest`` then passed on
the same build. Both pictures are byte for byte the files of runs R10 and R11.

From the sign-off reports::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       17 of 17 items passed
    figures: ... power_mw=51.711 period_ns=0.943 setup_slack_ns=0.013562 hold_slack_ns=0.005833 ...
    SIGNOFF PASS dsc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  frozen       6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       17 of 17 items passed
    figures: ... power_mw=29.508 period_ns=0.943 setup_slack_ns=0.012275 hold_slack_ns=0.004761 ...
    SIGNOFF PASS dsc_engine_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The mutants check caught 30 of 30 mutants over all modules and 20 of 20 in the control logic in
each configuration's draw, and the faults check caught all five planted faults in each
(``no_holdoff`` by the slave's assertion, ``late_param_read`` in the workload run's parameter
read-back).

From the end of ``make signoff``::

    skew 51.1 ps with macros, 51.1 ps registers alone (limit 80)
    vt_mix: pass, SLVT 3.8% (at most 32.0%), RVT 84.5%
    utilization: 57.2%
    scan: PASS 8 chains, 12442 flops
    xcheck: PASS every control output known and at its idle value after reset
      harness: 0 nets without a wire, 0 wiring faults, 0 router DRC markers
    eco1-checks: every check passed
    power_parts: dsc_engine_eco1, 348093 instances with fill, workload 55989 ns, power 29.51 mW
    power_parts: dsc_engine_eco1_layer, 348093 instances with fill, workload 23983 ns, power 42.56 mW
    signoff: every step passed
    make signoff exit 0 after 4799 s

The layouts and hand-off views
==============================

Release 1.2 changes nothing that make builds into a layout, and the run shows it three ways.
The ``record`` check of each configuration held its 17 figures within 2% of
``runs/signoff.csv``, whose layout rows were written by runs R06 and R11. The slack, area, wire length and
cell figures above equal R12's. Every file of ``build/handoff`` and ``build/eco1/handoff`` was
compared with R12's build of the same commit's views: the netlists, SPEF, abstracts, both Liberty
views, the SDC files and the Vt-mix reports are equal byte for byte, and the GDS files are equal
record by record once the dates of the library and of each structure are set aside. The GDS
comparison was a short script run by hand, not committed, and it was seen to report the two
layouts' GDS files as different.

Before and after
================

======================  ===============  ===============  ===============
Figure                  R12 (1.1)        R14 (1.2)        Configuration
======================  ===============  ===============  ===============
Mutants, all            29 of 30         30 of 30         release
Mutants, control        19 of 20         20 of 20         release
Mutants, all            30 of 30         30 of 30         ECO
Mutants, control        19 of 20         20 of 20         ECO
Planted faults          4 of 4           5 of 5           both
Power, workload         29.46 mW         29.51 mW         ECO
Power, layer window     42.45 mW         42.56 mW         ECO
Power, workload         51.71 mW         51.71 mW         release
make signoff            6,194 s          4,799 s
======================  ===============  ===============  ===============

The ECO's power rose because the SRAM models now rotate read data once after each read of a
gated macro. By part, the macros' other Liberty power went from 1.25 to 1.28 mW and the logic
from 3.53 to 3.54 mW over the workload. The CI script passed on commit ``fc2e436`` in a fresh
clone with an empty home folder, 7 steps in 587 s, while R14 ran beside it.

Unchecked, as in R13: the S2 hold-off fails at the scoreboard only in a hand run, and the
power saving of ECO 1 rests on views that charge a deselected memory's clock edge in full.
