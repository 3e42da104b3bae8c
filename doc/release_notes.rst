===========================
Vetchling-DSC release notes
===========================

Vetchling-DSC (``dsc_engine``) is the depthwise-separable zero-skip convolution engine of an
edge-AI camera NPU, hardened flat in ASAP7 at an npu_clk period of 943 ps, with a 1.2 GHz grade
at 833 ps. These notes keep the targets, figures and open items of Releases 1.0 to 1.5, newest
first, as each release stated them. Every release from 1.0 to 1.4 carries erratum G7, the end of
a stride-2 layer, which Release 1.5 mends with ECO 2 (Vetchling-DSC integration, section Erratum
G7 of Releases 1.0 to 1.4). Release 1.6, which adds the derivative ``dsc_engine_compact`` and
ships Release 1.5's two layouts unchanged, is described in the README.

Targets and results
===================

"Sign-off" is the sign-off command's figure, "own" is one of the project's scripts and "flow" is
the report of a layout stage. Release 1.2 changes only the testbench, so its layout is Release
1.1's. Its column gives the ECO configuration's figures of run R14, the release run of commit
``fc2e436``. Release 1.1's (run R12) differ only in the rows of power (29.46 mW), mutants (100%
and 95%) and planted faults (4 of 4). Release 1.0's figures come from run R10, the release run of
commit ``09ef014``. The 1.2 GHz grade's figures come from run R20, the release run of Release
1.4 at commit ``529de9c``, whose layout figures equal runs R17 and R18; they are held to the
grade's own limits (npu_clk 833 ps, crossings 833 ps, power at most 40.7 mW). Slack is given at SS and FF. The run records are in
``runs/``.

=========================  ========================  ==============================  ============================  ========================  =========
Target                     Limit                     Release 1.2                     1.2 GHz grade                 Release 1.0               Measured
=========================  ========================  ==============================  ============================  ========================  =========
npu_clk setup, func        943 ps, 28 ps             +12.3 ps SS, +233.6 ps FF       +12.3 ps SS, +168.8 ps FF,    +13.6, +233.6 ps          sign-off
                           uncertainty, 5% OCV, SS                                   at 833 ps
                           0.63 V 100 C
npu_clk hold, func         8 ps uncertainty          +32.8 ps SS, +4.8 ps FF         +37.1 ps SS, +7.2 ps FF       +33.1, +5.8 ps            sign-off
hclk setup, func           2.5 ns, 75 ps             +612.8 ps SS, +994.6 ps FF      +620.8 ps SS, +1000.9 ps FF   +612.8, +994.6 ps         sign-off
                           uncertainty
hclk hold, func            8 ps uncertainty          +31.5 ps SS, +10.2 ps FF        +31.6 ps SS, +9.7 ps FF       +31.5, +10.2 ps           sign-off
Crossing bounds, func      one npu_clk period        +44.7 ps SS, +255.2 ps FF       +22.8 ps SS, +208.8 ps FF,    +44.9, +256.3 ps          sign-off
                                                                                     at 833 ps
npu_clk setup, shift       10 ns, 8 chains           +5491.1 ps SS, +5742.6 ps FF    +5589.1 ps SS, +5781.0 ps FF  +5491.3, +5742.9 ps       sign-off
npu_clk hold, shift        8 ps uncertainty          +32.8 ps SS, +4.8 ps FF         +37.1 ps SS, +7.2 ps FF       +33.1, +5.8 ps            sign-off
hclk setup, shift          10 ns                     +4788.0 ps SS, +4856.6 ps FF    +4750.7 ps SS, +4839.2 ps FF  +4788.1, +4856.6 ps       sign-off
hclk hold, shift           8 ps uncertainty          +31.5 ps SS, +10.2 ps FF        +31.6 ps SS, +9.7 ps FF       +31.5, +10.2 ps           sign-off
Crossing bounds, shift     943 ps                    +44.9 ps SS, +515.1 ps FF       +62.0 ps SS, +456.7 ps FF,    +44.9, +515.1 ps          sign-off
                                                                                     at 833 ps
Port budgets               400 and 450 ps, AHB 1.1   no easier than the limits, all  the same, at 833 ps           the same                  sign-off
                           ns, scan 40%              ports timed
Port skew                  registers on port paths   19.9 ps                         18.4 ps                       19.8 ps                   sign-off
npu_clk insertion delay    at most 350 ps, macros    310.6 ps                        308.9 ps                      310.6 ps                  own
                           in
npu_clk skew               at most 80 ps, macros in  51.1 ps                         42.4 ps                       51.1 ps                   own
Scan chains                8 chains shift            8 chains, 12,442 flops, clean   8 chains, 12,442 flops,       the same                  own
                                                                                     clean
SLVT share                 at most 32%, every stage  3.8% at every ECO stage         at most 13.0% (after          at most 10.0% (after the  own
                                                                                     routing)                      tree)
RVT share, final netlist   at least 35%              84.5% (SLVT 3.8%)               81.5% (SLVT 4.4%)             84.5% (SLVT 3.8%)         own
Leakage recovery           cells with slack to RVT   kept from Release 1.0           1.890 to 1.570 mW at SS,      0.47 to 0.32 mW of        flow
                                                                                     macros included               cells' leakage at SS
Start utilization          54%                       53.7% on the scan netlist,      54.7% on the scan netlist,    the same                  own
                                                     57.2% routed                    58.2% routed
Outline                    frozen, rectangle, 1.3:1  28,483.5 um2 (limit 28,484),    Release 1.0's, with its pins  28,483.5 um2, 1.300:1     sign-off,
                                                     1.300:1, pins and placement     and macro places                                        own
                                                     frozen
Workload power             ECO 1: at most 36 mW      29.5 mW (estimate, see Release  31.1 mW (estimate), goal at   51.7 mW                   sign-off
                                                     1.1)                            most 40.7 mW
Static IR drop             at most 3% per rail       0.78%                           0.78%                         1.56%                     sign-off
Signal layers              M1 to M7                  M2 to M7, M8 and M9 power only  the same                      the same                  sign-off
Dense row, 64 to 64        at most 2,100 cycles      2,049 cycles                    2,049 cycles (1,706.8 ns)     2,049 cycles              sign-off
Half-zero row, 64 to 64    at most 1,100 cycles      1,025 cycles                    1,025 cycles (853.8 ns)       1,025 cycles              sign-off
Bit-exact results          every beat                12 runs pass on RTL and both    12 runs pass on RTL and both  the same                  sign-off
                                                     netlists                        netlists
Cells                      about 50,000 (limit       49,766 synthesized, 59,469      54,719 synthesized, 62,144    50,879 and 59,449         sign-off
                           100,000)                  placed                          placed
DRC and LVS                no class beyond a stock   0 judged markers, LVS clean     the same                      the same                  sign-off
                           block's
Coverage                   90% of lines and          100% and 100%                   100% and 100%                 100% and 100%             sign-off
                           branches
Mutants                    85% and 70% caught        100% and 100%, both             100% and 100%                 96.7% and 95%             sign-off
                                                     configurations
Planted faults             each design review fix    5 of 5 caught, both             5 of 5 caught                 4 of 4 caught             sign-off
                           taken back in a copy,     configurations
                           and a late SRAM read
Hand-off views             read and used alone       both SDC files and the harness  both SDC files and the        the same                  own
                                                     pass                            harness pass; pins equal
                                                                                     Release 1.0's
=========================  ========================  ==============================  ============================  ========================  =========

Release 1.5
===========

Release 1.5 applies ECO 2 to both layouts. A layer now ends when its last result beat has been
accepted and its last input beat has been taken, whichever is later, which matters at stride 2,
where the last input row feeds no output (Vetchling-DSC specification, section ECO 2: end of a
stride-2 layer). ``dsc_engine_eco2`` is Release 1.1's layout with ECO 2 at 943 ps, and
``dsc_engine_1200_eco2`` the grade's at 833 ps. It closes design review row G7, with rows L1 to
L5 of the review of ECO 2's plan. The extended stride2 run fails on the RTL of every earlier
release and passes on ECO 2's (run R22). At stride 1 nothing changes at the ports, and the row
times in cycles stay as they were. At stride 2 busy can stay set after ROWS_DONE reads R, until
the last input row has been taken, so a driver waits for busy to read 0 (Vetchling-DSC
interface, sections STATUS and Errors).

Release 1.5 is commit ``597e0c7``. Its release run, R24, was a whole ``make signoff`` in a fresh
clone with an empty build folder, beside the locked limits, with ``--release``, and gave SIGNOFF
PASS for both ECO 2 configurations, with every figure equal to run R23's. Release 1.6 ships both
layouts unchanged, so the README's columns for them give Release 1.5's figures. ECO 2 gives up
38.0 ps of the ``res_tready`` to busy path at 943 ps and 12.6 ps at 833 ps, at the flow's
timing; at 833 ps that path became the grade's worst at sign-off, +9.5 ps, 2.8 ps below the
+12.3 ps of Release 1.4.

Open in Release 1.5, each with its reason: erratum G7 in the three older configurations, whose
bench, coverage, mutant and gate-level items ``tb/pending`` lists; thin margins (+9.5 ps of
setup at SS in the grade and +4.7 ps of hold at FF in the product layout); five survivors of a
second draw of mutants, not the sign-off command's, outside ECO 2 (run R22); and the items that
Release 1.4 left open besides G7 and those carried over from Release 1.0 (sections Release 1.4
and Release 1.1 below).

Release 1.4
===========

Release 1.4 mends the bench so that it runs at any npu_clk period, and with it signs off the
1.2 GHz grade, whose layouts and hand-off views it keeps. At 833 ps the reset_ack run ended on
the bench's own 300 us watchdog (design review row G6), because its searches for an hclk edge at
a given npu_clk phase waited for the phase to drift into a 30 ps window, 1 ps an hclk cycle.
Each search now stretches one hclk low phase, by less than one npu_clk period, where the next
edge misses its window, so it ends on the first or second hclk edge at any ratio of the two
periods, and the phase reached is checked (Vetchling-DSC specification, section Bench at other
clock periods). The watchdog stays a constant 300 us, with no option to raise it. The grade's
five rows left ``tb/pending``, which now lists nothing, and CI's grade step also runs the
grade's coverage and mutants.

Run R19 ran the bench by hand at 800, 833, 870, 900, 943 and 1,000 ps on the RTL of both
releases. reset_ack passes at each, with all 584 phase searches in their windows, in these
simulated times (the same on both RTLs; 2.3 to 3.1 s of wall time each):

=======  ===============  ==================================
Period   Simulated time   Before the fix
=======  ===============  ==================================
800 ps   170,386.7 ns     did not end within the watchdog
833 ps   170,757.9 ns     1,018 us
870 ps   171,271.1 ns     not recorded
900 ps   174,412.7 ns     did not end within the watchdog
943 ps   174,086.6 ns     199 us
1000 ps  175,039.7 ns     did not end within the watchdog
=======  ===============  ==================================

All twelve runs pass at 833 to 1,000 ps on both RTLs, and the workload run gives 2,049 and
1,025 cycles at every period. At 800 ps one random run fails on both RTLs: a fault of the
design, not of the bench (below).

Release 1.4 is commit ``529de9c``. Its release run, R20, was a whole ``make signoff`` in a fresh
clone with an empty build folder, beside the locked limits, with ``--release`` passed to the
sign-off command. It rebuilt all three layouts and gave SIGNOFF PASS for each::

    SIGNOFF PASS dsc_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dsc_engine_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS dsc_engine_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The grade passed all 16 bench items and all 24 gate-level items at 833 ps. Its coverage is 100%
of lines (970 of 970) and 100% of branches (391 of 391), and every mutant of its draw was caught
(30 of 30, and 20 of 20 of the control mutants). The five planted faults were caught in all three
configurations. The ``record`` check held all 17 figures of each configuration, so no figure
moved and no row of ``runs/signoff.csv`` was written again; power (31.14 and 46.42 mW) and
leakage (1.570 mW at SS) are R18's. Every own check of the three layouts passed, and so did
``make handoff-check-selftest`` and ``make grade-handoff-check-selftest``. R20 took 8,160 s.
Run R21 repeated it on a replaced machine, where R20's build folder did not survive, with the
same verdicts and every figure equal, in 15,758 s.

The three layouts' hand-off views were compared with those of a rebuild of Release 1.3's commit
``be68e3d`` on the same machine, since R18's own build folder did not survive: every view equal
byte for byte, the GDS files record by record apart from their dates, and the three layout
pictures equal the committed ones of runs R10, R11 and R17 byte for byte. CI passed on
``529de9c`` in 1,166 s, the grade's coverage and mutants (238 s for its function step) among its
12 steps, and on ``208bb5b``, which adds only records, in 1,749 s while run R21 shared the
machine.

What is open or unchecked in Release 1.4, each with its reason:

* Design review row G7: at 800 ps the random run with seed 10 fails on both RTLs, because a
  stride-2 layer's activation input takes 11 beats of its discarded last row after busy fell
  (961 of 972 beats accepted when busy fell). It passes at 833 to 1,000 ps, where the draws
  leave no beat of the last row untaken, and no run of the sign-off list covers it. The layouts
  do not change in this release, so the RTL keeps it. Reproduce with
  ``EXTRA_PLUSARGS=+period_ns=0.800 tb/run_bench.sh test=random,seed=10``.
* The S2 hold-off fails the scoreboard only in a hand run without the slave's assertion, and
  only at 943 ps; at 833 ps, as at 800, 870, 900 and 1,000 ps, no variant fails, so in the
  grade only the assertion catches a missing hold-off. The sign-off command's planted fault
  keeps the assertion and is caught.
* The checks of the parameter reads judge no window in the reset_ack run, at any period, since
  every window there holds a reset.
* The hand-off views were compared with a rebuild of ``be68e3d``, not with R18's own files,
  which did not survive. The comparison is a short script run by hand and not committed; it
  was seen to fail on a changed byte of a LEF file and of a GDS file.
* The grade's margins stay thin (+12.3 ps of setup at SS, +7.2 ps of hold at FF), and power
  rests on typical-only SRAM views and an activity without glitches, as in Release 1.3.

Release 1.3
===========

Release 1.3 adds a 1.2 GHz grade of the block: Release 1.1's RTL laid out again at an npu_clk
period of 833 ps, for the SoC's faster bin, with the same top module, ports, outline, pins and
macro places, its own hand-off views, and every other target of the specification held
(Vetchling-DSC specification, section Speed grade 1.2 GHz). Its sign-off configuration is
``signoff/dsc_engine_1200.toml``, which includes the grade's locked limits, and make builds it
in ``build/grade1200`` beside the two released configurations, whose layouts and hand-off
views are unchanged.

A placed trial of Release 1.1's RTL at 833 ps with the released flow (run R15) closed every
path class but the ``scan_en`` tree, so the grade has no RTL change and differs from the released
flow in settings only (``flow/grade1200.mk``). ``scan_en`` gets an SLVT tree with a spine and
its root at the pin, kept out of leakage recovery; the macros' clock gates hang beside the
register clock gates; the clock tree's leaves aim at 55 ps; and the core, macros and pins take
Release 1.0's places. Its abstract's pins equal Release 1.0's (``make grade-lef-pins``).

Release 1.3 is commit ``be68e3d``. Its release run, R18, was a whole ``make signoff`` in a fresh
clone with an empty build folder, beside the locked limits, with ``--release`` passed to the
sign-off command. It built all three layouts and gave SIGNOFF PASS for Release 1.0's layout (30
checks passed) and Release 1.1's (31), whose hand-off views equal R14's byte for byte, the GDS
files apart from their dates. The grade passed every layout, timing, power, equivalence, fault
and record check, 26 in all, and failed only what the bench's reset_ack run holds up (below),
which the release bars do not let stand open. Without ``--release``, run R17 gave the same
layout SIGNOFF OPEN::

    SIGNOFF FAIL dsc_engine_1200 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim
    SIGNOFF OPEN dsc_engine_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, rebuilt, levels, record

Every own check of the three layouts passed in R18, which took 7,130 s and ended with make's
exit 2 for the grade's sign-off alone, and so did ``make
handoff-check-selftest`` and ``make grade-handoff-check-selftest``. CI took 715 s on
``be68e3d``.

The grade's worst setup is +12.3 ps at SS, from ``res_tready`` to a clock gate's enable in the
result buffer, and its worst hold +7.2 ps at FF, into a row SRAM's data input, against +12.3 ps
and +4.8 ps for Release 1.1. Its npu_clk insertion delay is 308.9 ps and its skew 42.4 ps with
the macros, and its starting utilization 54.7% on the scan netlist (Release 1.1: 53.7%).

The Vt mix of the grade's final netlist is 81.5% RVT, 14.1% LVT and 4.4% SLVT, against 84.5%,
11.7% and 3.8% for Release 1.1. Leakage recovery took the grade's routed layout from 13.0% SLVT
and 1.890 mW at SS to 1.570 mW, against 1.480 mW for Release 1.1 (``make grade-leakage``, the
SRAMs' 1.16 mW included in both).

Power at 833 ps, by part, over the whole workload run and over the layer's own window, against
Release 1.1's at 943 ps (``make grade-power-window grade-power-parts``, run R17, and run R14
for Release 1.1). The power goal of the grade, 40.7 mW, is ECO 1's 36 mW scaled by 943/833. The
same caveats hold as for Release 1.1: the macros' views charge a deselected macro's clock edge,
and the activity has no glitches, so every figure is an estimate.

==============================  ====================  ====================  ====================  ====================
Part (mW)                       Grade, workload       Grade, layer          Release 1.1,          Release 1.1, layer
                                                                            workload
==============================  ====================  ====================  ====================  ====================
Macros, clock-pin energy        4.15                  10.13                 3.99                  9.26
Macros, other Liberty power     1.28                  1.46                  1.28                  1.43
Macros, fixed figures           12.50                 12.50                 12.50                 12.50
Clock tree buffers              4.37                  4.37                  3.74                  3.74
Clock gates                     1.31                  2.02                  1.20                  1.81
Registers                       3.49                  6.18                  3.25                  5.65
Logic                           4.03                  9.76                  3.54                  8.17
All                             31.14                 46.42                 29.51                 42.56
==============================  ====================  ====================  ====================  ====================

What is open or unchecked in Release 1.3, each with its reason:

* The bench's reset_ack run does not end within the bench's own 300 us watchdog at 833 ps,
  because three npu_clk periods of 833 ps are 1 ps short of an hclk period and its phase
  searches then wait up to 833 hclk cycles (1,018 us of simulated time, against 199 us at
  943 ps). With ``+watchdog_us=3000`` added by hand it passes on the grade's RTL (run R16). The
  bench is locked for the grade, so ``tb/pending`` lists the run, and with it the coverage and
  mutants checks and the run's two gate-level items, which need every run to pass. The grade is
  therefore not signed off: its verdict is SIGNOFF OPEN, and a run with ``--release``, where
  nothing may be open, fails it. Coverage and mutants of the same RTL are judged at 943 ps in
  ECO 1's configuration.
* The grade's margins are as thin as Release 1.1's: +12.3 ps of setup at SS and +7.2 ps of hold
  at FF.
* The paths from ``scan_en`` to the hclk registers are the grade's tightest budget, about 170 ps
  from the south pin within the crossing bound, and keep +22.8 ps. The clock tree stage's
  estimates read them 30 to 50 ps worse than the routed layout, so the grade checks setup from
  global routing on.
* Power rests on typical-only SRAM views, as in Release 1.1, and on an activity without
  glitches.

Release 1.2
===========

Release 1.2 changes the testbench, its SRAM models, the planted faults and the documents. Make
builds the same layouts as for Release 1.1: ``rtl/``, ``eco/eco1.patch`` and the flow are as
released, and so are the hand-off views. It mends three weaknesses that Release 1.1 listed.

* Surviving mutants. ``dw_unit`` with ``last_group`` never true survived Release 1.0's draw, and
  ``ctrl_regs`` loading ``op_error`` a cycle early survived both. The specification now gives the
  depthwise unit's parameter SRAM reads (12 a group, none while idle), and Vetchling-DSC
  interface gives the npu_clk cycle in which busy decides a refusal. The parameter SRAM's model
  counts its reads, which every run compares at the end of each layer, and the ahb run makes 16
  commits whose request is taken on the edges around the end of a layer. Applied by hand, the
  first mutant fails 6 of the 12 runs and the second the ahb run.
* Design review case S2. The reset_ack run gains 320 variants of both resets clearing a commit
  that the npu side still performs and answers after the clear. With the hold-off and its
  assertion removed, 14 of them fail at the scoreboard, where every run passed before.
* Stale reads behind the SRAM clock gates. The models now also change their read data 1.5
  periods after a read that no clock edge follows. The new fault ``late_param_read`` takes the
  host's parameter read data a cycle late. Release 1.1's bench missed it on the ECO's RTL and
  caught it on Release 1.0's, and Release 1.2's catches it on both.

Release 1.2 is commit ``fc2e436``. Its release run, R14, was a whole ``make signoff`` in a fresh
clone with an empty build folder, beside the locked limits, with ``--release`` passed to the
sign-off command. It gave SIGNOFF PASS for both configurations, 30 checks passed for Release
1.0's layout and 31 for the ECO's. In each configuration's draw the mutants check caught 30 of
30 mutants and 20 of 20 in the control logic, and the faults check all 5 planted faults. Every
one of the project's own checks of both layouts passed (``signoff: every step passed``, after
4,799 s), and ``make handoff-check-selftest`` passed on the same build.

The layouts and hand-off views are Release 1.1's, and R14 shows it. The ``record`` check of each
configuration held its 17 figures, and the slack, area and cell figures equal R12's. The
hand-off views of both layouts that R14 built (netlist, SPEF, abstract, Liberty, SDC files and
Vt-mix report) equal those that R12 built, byte for byte, and the GDS files are equal once the
dates in their records are set aside. The ECO's
workload power moved from 29.46 to 29.51 mW (42.45 to 42.56 mW over the layer), because the
models' ageing adds toggles at the gated macros' outputs, and run R13 renewed its record row
before the release. Release 1.0's stayed at 51.71 mW.

Run R13, at commit ``92507f9``, ran the function and power checks of both configurations with the
new bench, and its record, ``runs/r13_bench_1_2.rst``, also gives the hand runs with each
mutant, with the S2 hold-off removed and with the late read. CI now also runs the ECO's mutants,
and took 587 s on ``fc2e436``.

What is open or unchecked in Release 1.2, each with its reason:

* Setup and hold lost about a picosecond each in ECO 1, to +12.3 ps at SS from the scan-enable
  input to a clock gate and +4.8 ps at FF on an activation input (``act_tdata[22]``). The clock
  nets above the gates were routed again, and the gate's clock pin loads them more than the
  buffer did. Both pass, with little to spare.
* The power saving of ECO 1 rests on the macros' views, which charge a deselected memory's clock
  edge in full, and on an activity without glitches. The models' ageing of read data adds
  toggles that a real memory, which holds its output, would not make (0.05 mW in the ECO).
* The S2 hold-off fails the scoreboard only in a hand run, since the planted fault keeps the
  assertion that catches it first.
* The checks of the parameter reads skip a window that holds an npu reset or an aborted host
  read, and the reset_ack run judges none, since every window there holds a reset.

Release 1.1
===========

Release 1.1 is Release 1.0 with ECO 1, which clocks each SRAM macro through a clock gate that
opens only in the cycles that access it (Vetchling-DSC specification, section ECO 1: SRAM clock
gates). R10's power report gave 51.7 mW on the workload, and 25.7 mW of it was the clock-pin
energy of the nine macros, whose views charge every edge whether the macro is selected or not,
while every macro clock ran free. ``rtl/`` and the release's scripts are unchanged, so make
still builds Release 1.0's layout. The RTL change is ``eco/eco1.patch``, which make applies to a
copy, and the layout change is a scripted ECO on the release's final database
(``flow/eco1_clock_gates.tcl``, ``flow/eco1_hold.tcl``, ``flow/eco1_finish.tcl``). It has its
own sign-off configuration, ``signoff/dsc_engine_eco1.toml``, with the same locked limits, a
``[frozen]`` table against Release 1.0's final DEF and a goal of at most 36 mW.

Release 1.1 is commit ``df7a700``. Its release run, R12, was a whole ``make signoff`` in a fresh
clone with an empty build folder, beside the locked limits, with ``--release`` passed to the
sign-off command. It built Release 1.0's layout, applied the ECO, and gave SIGNOFF PASS for both
configurations: 30 checks passed for Release 1.0's layout and 31 for the ECO's, the lock,
``frozen``, the power goal, four planted faults and the record among them. Every one of the
project's own checks of both layouts passed (``signoff: every step passed``, after 6,194 s), and
``make handoff-check-selftest`` passed on the same build. ``signoff/pending`` lists no open item.

Each gate (ICGx8DC) takes the place of its macro's clock buffer, and the weight SRAM also loses
the one delay buffer that served it alone. The macros' clock arrival at SS moved by -2.3 to
+10.0 ps, and three macro inputs whose hold at FF fell under 7 ps got a buffer each. The
``frozen`` check of R12 counts:

=================  =====  ==================================================================
Figure             R12    Cells or nets
=================  =====  ==================================================================
cells_added        30     9 gates, 9 enable cells, 9 tie cells, 3 hold buffers
cells_removed      10     9 macro clock buffers, 1 delay buffer of the weight SRAM
cells_resized      0
cells_moved        0
nets_rerouted      64     the changed clock nets, the enables' inputs and the hold buffers'
=================  =====  ==================================================================

Workload power by part, from the sign-off command's figures and per-instance report of run R12
(``make power-parts``), over the whole workload run and over the layer's own window (31,956 to
55,939 ns of that run, ``make power-window``), in mW. Release 1.0's whole-run parts equal those of
its release run, R10.

============================  ==========  ==========  ==========  ==========
Part                          1.0 whole   1.1 whole   1.0 layer   1.1 layer
============================  ==========  ==========  ==========  ==========
Macros, clock-pin energy      25.67       3.99        25.67       9.26
Macros, other Liberty power   1.45        1.25        1.65        1.37
Macros, fixed figures         12.50       12.50       12.50       12.50
Clock tree buffers            3.90        3.74        3.90        3.74
Clock gates                   1.17        1.20        1.75        1.81
Registers                     3.41        3.24        5.85        5.63
Logic                         3.61        3.53        8.26        8.14
All                           51.71       29.46       59.57       42.45
============================  ==========  ==========  ==========  ==========

The saving is 22.2 mW over the whole run and 17.1 mW over the layer, and 97% and 96% of it is
the macros' clock-edge energy in their views. These views charge a clock edge alike whether the
memory is selected or not, and a compiled memory spends far less on a deselected cycle, so the
saving shown is larger than a real memory would give. The goal of 36 mW holds on the workload
run, which the sign-off command measures, but not over the layer alone (42.5 mW), since the
workload run spends about 57% of its time loading the SRAMs.

Run R11, before the release, passed every check of the ECO's configuration but ``record``,
whose rows it then wrote with ``--record``. ``make eco1-checks`` passed on the ECO's
files: clocks with the macros, the Vt mix of every ECO stage and of the final netlist,
utilization, a shift through every scan chain, the reset X-check of the patched RTL and its
netlist, and the hand-off checks of Release 1.1's views. ``make eco1-handoff`` builds those views
in ``build/eco1/handoff``, and its abstract equals Release 1.0's byte for byte.

Release 1.1's open items were those of Release 1.2 above, without the last two, and three
that Release 1.2 closed: the SRAM models went quiet behind the gates, one mutant survived in
each draw, and the S2 hold-off was shown only by its assertion.

These carry over from Release 1.0 to Releases 1.1 and 1.2 unchanged:

* The SRAM views are typical only, since the kit has no other, so slack on SRAM paths, power
  and IR drop are estimates (with a 10% derate on the macros' timing).
* Antennas are not checked, because the kit has no antenna rules, and the sign-off command's
  DRC deck ran on 60 of the die's 300 windows.
* The equivalence proof holds scan mode off and, with two clocks, leaves glitches and clock
  crossings unchecked. It takes an unknown of the RTL as any value (reads of 3-entry arrays
  with a 2-bit index in act_input and dw_unit).
* The kit has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins and
  extracted no device.
* 781 of the 38,044 compare points of the sign-off command's RTL check, products of the
  depthwise requantizers, rest on 20,000 random cycles and are not proved, as that check
  reports.
* Glitch power is left out, because the activity comes from a simulation without cell delays,
  and one set of RC rules serves the slow and the fast corner, because the kit has one.
* Scan shift mode is not searched for crossings, because it only shifts the chains.
* No limit on fanout applies, because neither the kit's Liberty nor the constraints set one.
* Only OUTS_PER_PASS = 8 is built, the planned value, which meets both throughput targets. Other
  values stop at elaboration.
* An AHB access during an npu reset completes only while npu_clk runs, because the npu side must
  answer the handshake.
* The scan check shifts at zero delay, and no capture or ATPG run was made, because the flow has
  no ATPG tool.
* At a top level that uses the Liberty views, the hold slack of the AHB read data outputs reads
  up to 11 ps better than the flat timing, because the views' clock-to-output arcs read about
  12 ps late, and ``npu_rst_n`` is not compared (Vetchling-DSC integration, section Checking the
  views).

Release 1.0
===========

Release 1.0 is commit ``09ef014``. Its release run, R10, was a whole ``make signoff`` in a fresh
clone with an empty build folder, beside the locked limits, with ``--release`` passed to the
sign-off command. It gave SIGNOFF PASS with 30 checks passed, the lock and four planted faults
among them, and every one of the project's own checks passed. The RTL and the outline are
frozen (Vetchling-DSC specification, section RTL freeze), and the die is 191.808 x 148.500 um
around a 187.488 x 144.180 um core. ``make handoff`` still builds its views in
``build/handoff``, and ``signoff/dsc_engine.toml`` still signs off its layout.

``make eco1-handoff`` builds Release 1.1's hand-off views in ``build/eco1/handoff``, and ``make
handoff`` builds Release 1.0's in ``build/handoff``: the merged GDS, the abstract LEF, Liberty
views at SS and FF, the final netlist and its SPEF, stand-alone SDC files for the function and
scan shift modes, and the Vt-mix report of the final netlist. ``make eco1-handoff-check`` and
``make handoff-check`` read each SDC alone and build, route and time a top-level harness from
the views, and ``make handoff-check-selftest`` sees both checks fail on broken inputs.
Vetchling-DSC integration describes them.
