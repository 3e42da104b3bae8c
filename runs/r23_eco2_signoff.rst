==============================================
R23 ECO 2 on both layouts, first sign-off
==============================================

R23 is ``make signoff SIGNOFF_ARGS=--record`` in the working build, with the ECO stages of commit
``efb9da7`` and the bench of ``e0ff1a7``. The build already held Release 1.1's and the grade's
layouts of run R21, which the content stamps kept, so make ran ECO 2 on each, signed off
``dsc_engine_eco2`` and ``dsc_engine_1200_eco2`` side by side (six threads each) and then ran
the project's own checks. The function checks of the three older configurations ran beside it
on one thread each, which made R23 slow (about 80 minutes); their results are below.

The ECO stage
=============

``flow/eco2_busy_end.tcl`` finds busy's next-state cell and the input that ``res_tready``
reaches, and takes the polarity of ``layer_done`` from that cell's function::

    eco2: layer_done enters u_ctrl._0706_ (AO32x1_ASAP7_75t_L) at A3 on net u_ctrl._0362_, inverted
    eco2: 11 cells added, 0 removed (), 24 nets to route again
    eco2: layer_done enters u_ctrl._0682_ (AO32x1_ASAP7_75t_L) at A2 on net u_ctrl._0346_, inverted
    eco2: 9 cells added, 1 removed (u_ctrl._0681_), 22 nets to route again

In Release 1.1's layout ``layer_done`` comes from an OR5, so an OA21 joins it with the terms.
In the grade's it comes from an inverter of its own, which the new AOI21 replaces, so that
``res_tready`` meets no more gates than before. A first try put every new cell beside busy.
That drew the nets of ``cfg_out_rows`` 45 um out to control, and the input buffer's row paths,
which start there, missed setup by 15.1 ps at 943 ps and 51.2 ps at 833 ps. The comparison now
stands beside the registers that it reads, and only the joined term runs to busy. A first OA21
on the grade's path also left ``res_tready`` to busy at -3.2 ps, which led to the inverter's
replacement.

Paths into busy at the flow's timing (``make eco2-busy-paths``), setup at SS:

==========================  ===========  ==========  ===========  ==========
Path                        943 ps,      943 ps,     833 ps,      833 ps,
                            before       after       before       after
==========================  ===========  ==========  ===========  ==========
``res_tready`` to busy      +83.6 ps     +45.6 ps    +34.7 ps     +22.1 ps
register terms to busy      +261.9 ps    +210.8 ps   +151.7 ps    +118.6 ps
worst setup of the layout   +14.2 ps     +14.2 ps    +15.1 ps     +14.8 ps
worst hold at FF            +6.7 ps      +6.7 ps     +5.5 ps      +5.5 ps
==========================  ===========  ==========  ===========  ==========

Before ECO 2 the register paths into busy run through ``layer_done``'s comparator. The worst
setup path of each class (``make eco2-classes``) is unchanged by the ECO but for the class of
``res_tready`` inputs, whose worst path at 943 ps becomes the one into busy (+45.6 ps, from
+77.5 ps into ``rows_done``). At 833 ps that class keeps +16.5 ps into the result buffer's skid
gate.

The sign-off
============

::

    SIGNOFF FAIL dsc_engine_eco2 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, record
    SIGNOFF FAIL dsc_engine_1200_eco2 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, record
    ERROR equiv        5 of 6 items passed, 2774 s
        registers: 33 of 12453 registers' next states are undecided: u_pw.product[0][5][10], ...

Every other check passed, the faults 6 of 6 and ``record`` writing 15 figures of each
configuration into ``runs/signoff.csv``. The configuration's synthesized netlist was a new
synthesis of ECO 2's RTL, which maps the pointwise multipliers anew, while the layout keeps
those of the start, so their proof did not end. Commit ``ec3d834`` makes the reference the
start's synthesized netlist with the same edit, made by the same code without places. With it::

    PASS  size         2 of 2 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 176 s

at both periods (``--only size,equiv``, and ``--only size --record`` to renew the synthesized
cell count: 49,777 and 54,727). The layouts did not change, byte for byte. The ``rtl`` check,
which compares the final netlist with ECO 2's RTL, passed 7 of 7 in both.

From the reports, at SS and FF:

==========================  ==========================  ==========================
Figure                      dsc_engine_eco2, 943 ps     dsc_engine_1200_eco2, 833 ps
==========================  ==========================  ==========================
setup, func                 +12.4 ps, +232.9 ps         +9.5 ps, +161.8 ps
hold, func                  +31.5 ps, +4.7 ps           +31.6 ps, +7.2 ps
setup, shift                +44.9 ps, +515.1 ps         +62.0 ps, +456.6 ps
worst setup path, SS        ``scan_en`` to a clock      ``res_tready`` to busy
                            gate's SE
frozen                      5 of 5, 0 changes           6 of 6, the one inverter
                                                        excepted
power, IR drop              29.51 mW, 0.78%             31.14 mW, 0.78%
bench, gatesim              16 of 16, 24 of 24          16 of 16, 24 of 24
coverage, mutants           100%, 100%; 100%, 100%      100%, 100%; 100%, 100%
faults                      6 of 6                      6 of 6
==========================  ==========================  ==========================

The sign-off timer reads ``res_tready`` to busy at 833 ps 12.6 ps below the flow, so that path
is the grade's worst, 2.8 ps below Release 1.4's +12.3 ps. The sixth fault,
``busy_ends_at_last_result``, was caught by the assertion ``input_ready_only_while_busy`` in
the stride2 run in both configurations.

The project's own checks passed: ``eco2-checks: every check passed`` and ``grade-eco2-checks:
every check passed`` (clock insertion 310.6 and 308.9 ps, skew 51.1 and 42.4 ps, SLVT 3.8% and
4.4% at both ECO stages, RVT 84.5% and 81.5%, eight chains of 12,442 flops, the reset X-check,
the hand-off constraints and harness, and abstract pins equal to Release 1.0's). Leakage at SS
is 1.480 mW and 1.570 mW, as before the ECO.

The older configurations
========================

``--only bench,coverage,mutants,faults`` of ``dsc_engine``, ``dsc_engine_eco1`` and
``dsc_engine_1200``: bench 15 of 16 (the stride2 run), coverage and mutants not judged because
that run fails on the RTL, and faults 5 of 5, which only shows that the bench already fails.
``tb/pending`` lists their bench, coverage, mutant and gate-level items. Their gate-level runs
were not made in R23.
