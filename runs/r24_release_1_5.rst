=====================
R24 Release 1.5 run
=====================

R24 is the whole ``make signoff`` of commit ``597e0c7`` in a fresh clone beside the locked
limits, with an empty build folder and ``--release`` passed to the sign-off command. It is the
release run of Release 1.5. make built Release 1.0's layout from ``rtl/``, applied ECO 1 to it,
built the 1.2 GHz grade from its own synthesis at 833 ps, applied ECO 2 to Release 1.1's and to
the grade's final databases, signed off ``dsc_engine_eco2`` and ``dsc_engine_1200_eco2`` side by
side (six threads each, the layout stages on four), and ran the project's own checks, the
leakage, the worst path of each class and the paths into busy, before and after ECO 2.

From the sign-off reports and the end of ``make signoff``::

    SIGNOFF PASS dsc_engine_1200_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS dsc_engine_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  faults       6 of 6 items passed, 433 s
    PASS  record       17 of 17 items passed, 0 s
    eco2-checks: every check passed
    grade-eco2-checks: every check passed
    lef_pins: PASS the outline and all 248 pins, shapes and layers equal
    leakage: build/eco2/flow at the slow corner, 1.480 mW, the SRAMs' Liberty figures included
    leakage: build/grade1200_eco2/flow at the slow corner, 1.570 mW, the SRAMs' Liberty figures included
    signoff: every step passed
    make signoff exit 0 after 6166 s

Every figure equals run R23's (``record`` 17 of 17 in both), with the synthesized cell counts
written after R23's equiv fix. The sixth planted fault, ``busy_ends_at_last_result``, was caught
in both configurations by the assertion ``input_ready_only_while_busy`` in the stride2 run.

Before and after ECO 2
======================

Sign-off slack of the start layouts (run R21) and of the ECO 2 layouts (R24):

======================  ====================  ====================  ====================  ====================
Figure                  Release 1.1, 943 ps   ECO 2, 943 ps         grade, 833 ps         grade with ECO 2
======================  ====================  ====================  ====================  ====================
setup, func, SS         +12.3 ps              +12.4 ps              +12.3 ps              +9.5 ps
setup, func, FF         +233.6 ps             +232.9 ps             +168.8 ps             +161.8 ps
hold, func, SS          +31.5 ps              +31.5 ps              +31.6 ps              +31.6 ps
hold, func, FF          +4.8 ps               +4.7 ps               +7.2 ps               +7.2 ps
setup, shift, SS        +44.9 ps              +44.9 ps              +62.0 ps              +62.0 ps
power                   29.51 mW              29.51 mW              31.14 mW              31.14 mW
======================  ====================  ====================  ====================  ====================

Setup into busy at the flow's timing, from ``make eco2-busy-paths`` in R24:

==========================  ====================  ====================  ====================  ====================
Path, SS and FF             Release 1.1, 943 ps   ECO 2, 943 ps         grade, 833 ps         grade with ECO 2
==========================  ====================  ====================  ====================  ====================
``res_tready`` to busy      +83.6, +258.3 ps      +45.6, +241.0 ps      +34.7, +179.4 ps      +22.1, +172.5 ps
register terms to busy      +261.9, +601.1 ps     +210.8, +576.7 ps     +151.7, +496.8 ps     +118.6, +478.7 ps
==========================  ====================  ====================  ====================  ====================

ECO 2 gives up 38.0 ps of ``res_tready`` to busy at 943 ps, where the path keeps a wide margin,
and 12.6 ps at 833 ps, where the sign-off timer reads the path at +9.5 ps and makes it the
grade's worst, 2.8 ps below the +12.3 ps of Release 1.4. The worst path of every other class is
unchanged. Vt mix: SLVT 3.8% and 4.4% at both ECO stages, RVT 84.5% and 81.5% in the final
netlists.

Rebuilt layouts
===============

The final DEFs of Release 1.0, Release 1.1 and the grade that R24 built are equal byte for byte
to those of run R21 in the earlier build, and the final DEFs, netlists and reference netlists of
both ECO 2 layouts to those of R23. The two layout pictures equal the committed
``r23_eco2.png`` and ``r23_grade_eco2.png``. The comparison was made by hand with sha256sum and
cmp, and is not committed.

CI
==

``.ci/run`` on commit ``597e0c7`` in a fresh clone with an empty HOME passed its 11 steps in
628 s, while R24's layout stages shared the machine (the function checks of both ECO 2
configurations 520 and 528 s, side by side). On commit ``b793816``, which adds only records and
documents, it passed its 11 steps in 729 s alone on the machine.

Not covered
===========

The three older configurations were not signed off whole in Release 1.5, and their gate-level
runs were not made. The hand-off views of R24 were compared with R23's through their sources
(final DEF and netlist), not view by view.
