=====================
R09 Release 1.0 run
=====================

R09 is the whole ``make signoff`` of commit ``dd6c20c`` in a fresh clone with an empty build
folder, with ``--release`` passed to the sign-off command. It was meant as the release run of
Release 1.0, and R10 replaced it (below). Since R08 the RTL and the layout scripts are
unchanged, and these have changed:

* The locked limits hold the frozen die area as a goal (at most 28,484 um2).
* ``make handoff`` writes stand-alone SDC files for both modes and the Vt-mix report, and the
  abstract leaves M9 open once every M9 shape is found to be a supply pin.
* ``make signoff`` runs the hand-off checks: each SDC read alone, and a top-level harness built
  from the views, routed and timed against the flat timing.
* The layout picture labels each SRAM by its use.

From the sign-off report::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS dsc_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check is not applicable there, because the clone had no locked copy beside it.
``signoff run --only lock`` on the same commit, in a clone beside it, passed (2 of 2 items).
Every figure lies within the record, so ``runs/signoff.csv`` is unchanged.

From the end of ``make signoff``::

    skew 51.1 ps with macros, 51.1 ps registers alone (limit 80)
    vt_mix: pass, SLVT 3.8% (at most 32.0%), RVT 84.5%
    scan: PASS 8 chains, 12442 flops
    xcheck: PASS every control output known and at its idle value after reset
    handoff_sdc: PASS
      harness: 0 nets without a wire, 0 wiring faults, 0 router DRC markers
    func slow setup: worst difference -40.9 ps at scan_out[7] (162.0 ps at the top, 202.9 ps flat)
    func slow hold: worst difference +11.0 ps at hrdata[13] (141.2 ps at the top, 130.2 ps flat)
    harness_check: PASS
    signoff: every step passed
    exit 0 after 3756 s

Worst slack by clock, from the sign-off timing reports (ps):

==========  ======  ==========  ==========  ==========  ==========  ===========
Mode        Corner  npu_clk     npu_clk     hclk        hclk        Crossing
                    setup       hold        setup       hold        bounds
==========  ======  ==========  ==========  ==========  ==========  ===========
func        SS      +13.6       +33.1       +612.8      +31.5       +44.9
func        FF      +233.6      +5.8        +994.6      +10.2       +256.3
shift       SS      +5491.3     +33.1       +4788.1     +31.5       +44.9
shift       FF      +5742.9     +5.8        +4856.6     +10.2       +515.1
==========  ======  ==========  ==========  ==========  ==========  ===========

The worst setup path runs from the scan-enable input to a clock gate of ``u_dw``, and the
worst hold path from ``act_tdata[22]`` to its skid buffer register. Port skew is 19.8 ps.
Every layout, timing, power and IR figure equals R05's: 51.71 mW, 1.56% IR drop, insertion
delay 310.6 ps and skew 51.1 ps with the macros, 84.5% RVT and 3.8% SLVT.

The hand-off checks gave these results. Both SDC files read alone at SS and FF with no error,
two warnings, both listed with their reasons, and ``htrans[0]`` as the only untimed endpoint,
and every port kept its budget, counted from reference pins within 0.14 ps of the mean arrival.
The harness placed the block at 25.92 um inside a 243.648 x 200.340 um die, wired 246 pins to
top ports on their own edges (67 west, 67 east, 93 north, 19 south), and laid 20 M9 straps on
the block's. Both supplies reached the block and the router left no marker. Every compared port
lay within +12 and -60 ps of the flat timing in both modes at both corners, with the worst setup
difference -40.9 ps at ``scan_out[7]`` and the worst hold difference +11.0 ps at ``hrdata[13]``,
both at SS. ``npu_rst_n`` is not compared (integration notes).

The harness applies the 5% derates to the views' arcs, as to any cell. A probe on views of
the same layout, made while the check was written, set their derate to 1.0 at the top, and
hold at the outputs then read up to 36.9 ps better than flat (``scan_out[1]``, SS), so the top
keeps the derates.

``make handoff-check-selftest`` on the same build saw both checks fail as they must::

    FAIL constraints/dsc_engine_func.sdc:36: command 'source' is not SDC: source /opt/signoff/sdc.tcl
    self-test: PASS the check failed
    FAIL func slow: hrdata[0]: setup slack 1028.2 ps at the top against 1158.0 ps flat, -129.8 ps
    self-test: PASS the check failed on hrdata[0]

A review of the run's results and records found these faults, which R10 repeats the release
run to clear. This record and the README first named the next commit, ``1dd6348``, which only
changes the tool notes. The integration notes gave the rule for turning an output budget into a
plain delay the wrong way round (early and late arrival swapped), which an integrator would have
read as up to 42 ps of false slack. The harness check's tolerance of 60 ps had no derivation,
and the self-tests showed each check failing on one side only. The SDC check did not hold the
clock periods, uncertainties, drivers and loads, and excused a warning by its code alone.

Not checked here, as before: antennas, the DRC deck's other 240 windows, the macros beyond
their typical-only views, and the harness beyond the router's own checks (no DRC deck or IR
analysis was run on it).

.. image:: pictures/r09_release.png
   :width: 560
   :alt: Routed layout of run R09 with each SRAM labelled
