=====================
R10 Release 1.0 run
=====================

R10 is the whole ``make signoff`` of commit ``09ef014`` in a fresh clone beside the locked
limits, with an empty build folder and ``--release`` passed to the sign-off command. It is the
release run of Release 1.0. It repeats R09 after a review of that run's hand-off checks and
records. The RTL and the layout scripts are unchanged since R08, and these have changed since
R09:

* The integration notes give the rule for turning an output budget into a plain delay the
  right way round: subtract the reference pin's early arrival from the maximum delay and its
  late arrival from the minimum.
* The SDC check also holds clock periods, uncertainties, drivers and loads to the
  specification, refuses a second delay of one side and an exception on a port other than
  ``npu_rst_n``, and excuses a warning only by its code and text.
* The harness check bounds the pessimism of each port at 25 ps plus its reference pin's
  early-late spread, refuses warnings that it does not list, and reads the router's last count.
* Each check has a self-test on both sides: the SDC check on the source constraints and on a
  delivered file with a budget lowered, the harness check on an output arc made late and an
  input setup arc made short.

From the sign-off report::

    PASS  lock         2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS dsc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure lies within the record, so ``runs/signoff.csv`` is unchanged. From the end of
``make signoff``::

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
    exit 0 after 3859 s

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
worst hold path from ``act_tdata[22]`` to its skid buffer register. Port skew is 19.8 ps. Every
layout, timing, power and IR figure equals R05's: 51.71 mW, 1.56% IR drop, insertion delay
310.6 ps and skew 51.1 ps with the macros, 84.5% RVT and 3.8% SLVT.

Both SDC files read alone at SS and FF with no error, two warnings, both listed with their text
and reason, and ``htrans[0]`` as the only untimed endpoint. Every port kept its budget, clock,
driver and load, counted from reference pins within 0.14 ps of the mean arrival. The harness
placed the block at 25.92 um inside a 243.648 x 200.340 um die, wired 246 pins to top ports on
their own edges (67 west, 67 east, 93 north, 19 south) and laid 20 M9 straps on the block's.
Both supplies reached the block and the router left no marker. Every compared port lay within
the bounds in both modes at both corners (242 ports in function mode, 240 in shift mode). The
worst setup difference was -40.9 ps at ``scan_out[7]`` (bound -67.2 ps) and the worst hold
difference +11.0 ps at ``hrdata[13]`` (bound +12 ps), both at SS.

The bounds rest on one path, ``hrdata[0]`` at SS, read from the flat and the top timing of the
same views while the check was written::

    flat   12.5   12.5 ^ hclk (in)
    flat    0.6  272.5 ^ hrdata[0] (out)
    flat   15.9 2530.5   clock reconvergence pessimism
    top    15.0   15.0 ^ hclk (in)
    top     3.6   18.6 ^ u_block/hclk (dsc_engine)
    top   272.5  291.1 ^ u_block/hrdata[0] (dsc_engine)
    top     2.9  294.0 ^ hrdata[0] (out)

The clock reaches the block's pin 6.1 ps later at the top, the view's arc (272.5 ps) reads
12.5 ps above the flat path from the pin (260.0 ps), the top's output wire adds 2.9 ps, and the
flat timing's credit of 15.9 ps is missing at the top, 37.4 ps in all.

``make handoff-check-selftest`` on the same build saw each check fail as it must::

    FAIL constraints/dsc_engine_func.sdc:36: command 'source' is not SDC: source /opt/signoff/sdc.tcl
    FAIL slow: act_tdata[0]: max input delay 0.3900 ns under the specification's 0.4 ns
    self-test: PASS the check failed on both files
    FAIL func slow: hrdata[0]: setup slack 1027.3 ps at the top against 1158.0 ps flat, -130.7 ps (bounds +12.0 and -41.0)
    FAIL func slow: act_tvalid: setup slack 35.4 ps at the top against 8.7 ps flat, +26.7 ps (bounds +12.0 and -67.2)
    self-test: PASS the check failed on each changed arc

Not checked here, as before: antennas, the DRC deck's other 240 windows, the macros beyond their
typical-only views, and the harness beyond the router's own checks and the power grid's
connectivity (no DRC deck or IR analysis was run on it).

.. image:: pictures/r10_release.png
   :width: 560
   :alt: Routed layout of run R10 with each SRAM labelled
