=====================
R12 Release 1.1 run
=====================

R12 is the whole ``make signoff`` of commit ``df7a700`` in a fresh clone beside the locked
limits, with an empty build folder and ``--release`` passed to the sign-off command. It is the
release run of Release 1.1. make built Release 1.0's layout from ``rtl/``, applied ECO 1 to its
final database, signed off both configurations, ran the project's own checks of each, and gave
the power by part over the workload and over the layer's window. Every figure equals R11's, and
the picture is the same file.

From the sign-off reports::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS dsc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 10 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       17 of 17 items passed
    figures: ... power_mw=29.462 period_ns=0.943 setup_slack_ns=0.012275 hold_slack_ns=0.004761 ...
    SIGNOFF PASS dsc_engine_eco1: 31 passed; not applicable: antenna, rebuilt, levels

From the ECO's own checks and the end of ``make signoff``::

    cmp build/handoff/dsc_engine.lef build/eco1/handoff/dsc_engine.lef
    skew 51.1 ps with macros, 51.1 ps registers alone (limit 80)
    vt_mix: pass, SLVT 3.8% (at most 32.0%), RVT 84.5%
    utilization: 57.2%
    scan: PASS 8 chains, 12442 flops
    xcheck: PASS every control output known and at its idle value after reset
      harness: 0 nets without a wire, 0 wiring faults, 0 router DRC markers
    func slow setup: worst difference -40.9 ps at scan_out[7] (162.0 ps at the top, 202.9 ps flat)
    func slow hold: worst difference +11.0 ps at hrdata[13] (141.2 ps at the top, 130.2 ps flat)
    eco1-checks: every check passed
    power_parts: dsc_engine_eco1, 348093 instances with fill, workload 55989 ns, power 29.46 mW
    power_parts: dsc_engine_eco1_layer, 348093 instances with fill, workload 23983 ns, power 42.45 mW
    signoff: every step passed
    make signoff exit 0 after 6194 s

``make handoff-check-selftest`` on the same build passed. The CI script passed on the same commit
in a fresh clone with an empty home folder (7 steps, 7 min 41 s).

The ``frozen`` figures, as in R11:

==============  =====
Figure          R12
==============  =====
cells_added     30
cells_removed   10
cells_resized   0
cells_moved     0
nets_rerouted   64
==============  =====

Before and after, from the two configurations' reports of this run:

======================  ===============  ===============
Figure                  Release 1.0      Release 1.1
======================  ===============  ===============
Setup, func SS          +13.6 ps         +12.3 ps
Hold, func FF           +5.8 ps          +4.8 ps
Power, workload         51.71 mW         29.46 mW
Power, layer window     59.57 mW         42.45 mW
IR drop                 1.56%            0.78%
Placed cells            59,449           59,469
Wire length             359,244 um       359,775 um
======================  ===============  ===============

Each gate stands 7.0 to 11.1 um from its macro's clock pin. Unchecked, as in R11: the bench's
SRAM models no longer see a clock edge without ``ce_in`` in function mode, and the power saving
rests on views that charge a deselected memory's clock edge in full.
