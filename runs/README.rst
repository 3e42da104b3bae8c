====
Runs
====

One row for each run that decided something. Setup is the worst slack at the slow corner and
hold at the fast corner, from the sign-off command where it ran and from the flow's reports
otherwise. Area is the placed cell count and the utilization of the core.

====  ==========  ======================  ===========  ========  =========  ========  ========  =====  ================
Run   Commit      Stage reached           Setup WNS    TNS       Hold       Overflow  DRC       Cells  Utilization
====  ==========  ======================  ===========  ========  =========  ========  ========  =====  ================
R01   8ab94ef     placement               +26.0 ps     0         not timed  not run   not run   53.9k  54.7%
R02   efadd62     detailed route (trial)  +22.1 ps     0         +7.3 ps    0         448       58.6k  not recorded
R03   1354214*    GDS, whole sign-off     +30.5 ps     0         +7.9 ps    0         14        59.2k  57.2%
R04   320963a     GDS, whole sign-off     +22.2 ps     0         +4.7 ps    0         0         59.4k  57.2%
R05   7f61e88     GDS, whole sign-off     +13.6 ps     0         +5.8 ps    0         0         59.4k  57.2%
R06   144f9da     GDS, whole sign-off     +13.6 ps     0         +5.8 ps    0         0         59.4k  57.2%
R07   91c9e43     GDS, whole sign-off     +13.6 ps     0         +5.8 ps    0         0         59.4k  57.2%
R08   cf4cfe2     GDS, whole sign-off     +13.6 ps     0         +5.8 ps    0         0         59.4k  57.2%
R09   dd6c20c     GDS, release sign-off   +13.6 ps     0         +5.8 ps    0         0         59.4k  57.2%
R10   09ef014     GDS, release sign-off   +13.6 ps     0         +5.8 ps    0         0         59.4k  57.2%
R11   93cbf4d     ECO 1 GDS, sign-off     +12.3 ps     0         +4.8 ps    0         0         59.5k  57.2%
R12   df7a700     ECO 1 release sign-off  +12.3 ps     0         +4.8 ps    0         0         59.5k  57.2%
R13   92507f9     function and power      not run      not run   not run    not run   not run   59.5k  57.2%
R14   fc2e436     ECO 1 release sign-off  +12.3 ps     0         +4.8 ps    0         0         59.5k  57.2%
R15   38927a3*    grade GDS, timing only  +11.8 ps     0         +11.1 ps   0         0         62.2k  54.7% start
R16   38927a3*    grade GDS, sign-off     +9.9 ps      0         +8.4 ps    0         0         62.8k  58.3%
R17   9a48659     grade GDS, sign-off     +12.3 ps     0         +7.2 ps    0         0         62.1k  58.2%
R18   be68e3d     release sign-off, all   +12.3 ps     0         +7.2 ps    0         0         62.1k  58.2%
R19   e7a324f     bench by hand           not run      not run   not run    not run   not run   none   no layout
R20   529de9c     release sign-off, all   +12.3 ps     0         +7.2 ps    0         0         62.1k  58.2%
R21   529de9c     release sign-off, all   +12.3 ps     0         +7.2 ps    0         0         62.1k  58.2%
R22   e1828d1     bench by hand           not run      not run   not run    not run   not run   none   no layout
R23   efb9da7*    ECO 2 GDS, sign-off     +12.4 ps     0         +4.7 ps    0         0         59.5k  57.2%
R24   597e0c7     ECO 2 release, both     +12.4 ps     0         +4.7 ps    0         0         59.5k  57.2%
R25   8072a6e     derivative, placement   -71.5 ps     -5531 ps  +7.7 ps    0         0         53.2k  59.8% start
                  and route trials
R26   8256044     derivative GDS,         +13.3 ps     0         +6.2 ps    0         0         57.7k  63.5%
                  sign-off, all three
R27   f34b8ec     release run, stopped    not run      not run   not run    not run   not run   none   not reached
                  out of memory
R28   5d5b2e4     release run, all three  +13.3 ps     0         +6.2 ps    0         0         57.7k  63.5%
R29   1f2275c     scan exit probe         not run      not run   not run    not run   not run   none   not read
R30   ccaa0df     sign-off, all three     +13.3 ps     0         +6.2 ps    0         0         57.7k  63.5%
====  ==========  ======================  ===========  ========  =========  ========  ========  =====  ================

R01 synthesized 51,047 cells and R04 50,879 (the synthesis figure counts the nine macros too).
R02 ran the back-end stages by hand on the R01 placement. R03's layout came from make at commit
1354214 with the flow edits that commit 9574c68 later took in (marked with a star), before the
port buffers and the M7 straps. R04 gave the first SIGNOFF PASS. R05 rebuilt the layout with a
leakage recovery stage that swaps every cell with the slack for it, and passed again. R06 rebuilt
R05's layout from a fresh clone with ``make signoff`` and gave the same figures, which are now
in ``runs/signoff.csv``. R07 is the same rebuild at the commit that added the scan_exit run,
and R08 at the commit that added the planted faults and the bench's new checks. R09 was the
first release run, with ``--release`` and the hand-off checks, and R10, the release run of Release 1.0,
repeated it after a review of its hand-off checks and records. R11 applied ECO 1, the SRAM clock
gates, to R10's layout and signed it off in the ECO's own configuration, which passed every check
but the record, whose rows R11 then wrote. R12, the release run of Release 1.1, rebuilt both
layouts from a fresh clone and gave SIGNOFF PASS for both configurations, with R11's figures.
R13 ran the function and power checks of both configurations with Release 1.2's testbench on
the layouts built for R11, which R12 rebuilt with the same figures (cells and utilization are
theirs): every mutant of both draws and all five
planted faults were caught, and its ``--record`` renewed the ECO's power row. R14, the release
run of Release 1.2, rebuilt both layouts from a fresh clone and gave SIGNOFF PASS for both
configurations with Release 1.2's testbench, with R12's layout figures and hand-off views.
R15 to R17 are runs of the 1.2 GHz grade at npu_clk 833 ps, whose limits differ (marked grade).
R15 laid out Release 1.1's RTL with the released flow to budget each path class, and was timed
by the sign-off command only. R16's last layout, with a faster ``scan_en`` tree and the macro
gates beside the register gates, was signed off whole. R15 and R16 ran on edits that commit
38927a3 took in (marked with a star). R17 took the released places of the pins and macros and
wrote the grade's rows in ``runs/signoff.csv``. Its verdict is SIGNOFF OPEN, with only what the
bench's reset_ack run holds up open. R18, the release run of Release 1.3, rebuilt all three
layouts from a fresh clone: SIGNOFF PASS for Releases 1.0 and 1.1, whose figures and hand-off
views are R14's, and for the grade every check but those that the reset_ack run holds up, which
fail under the release bars. Its row gives the grade's figures, equal to R17's. R19 ran the bench
by hand at npu_clk periods of 800 to 1,000 ps on the RTL of both releases, with the phase
searches bounded, and built no layout: reset_ack passed at every period, and one random run
fails at 800 ps (design review row G7). R20, the release run of Release 1.4, rebuilt all three
layouts from a fresh clone and gave SIGNOFF PASS for all three configurations, the grade's bench,
coverage, mutants and gate-level runs included. Its row gives the grade's figures, equal to
R18's, and its hand-off views equal those of a rebuild of R18's commit. R21 repeated R20 on a
replaced machine, with the same verdicts and figures. R22 ran the bench by hand with the stride2
run's new stride-2 layers, whose last input row arrives after the last result beat: it fails on
the RTL of every release so far at 943 and 833 ps (design review row G7) and passes with ECO 2's
RTL at 800 to 1,000 ps, where all twelve runs pass. R23 applied ECO 2 to the layouts of Release
1.1 and of the grade and signed both off side by side: every check passed but equiv, whose
reference was a new synthesis of ECO 2's RTL, and commit ec3d834 (marked with a star) made the
reference the start's synthesis with the same edit, after which equiv passed in both. Its row
gives Release 1.1's layout with ECO 2; the grade's has +9.5 ps of setup, +7.2 ps of hold, 62.2k
cells and 58.2%. R23 wrote both configurations' rows in ``runs/signoff.csv``. R24, the release
run of Release 1.5, rebuilt every layout from a fresh clone and gave SIGNOFF PASS for both ECO 2
configurations with R23's figures, and the three older layouts equal to R21's. R25 laid out the
derivative ``dsc_engine_compact`` three times, each judged at placement and global route: its row
gives layout (c), the last, at commit 8072a6e, with placed setup (the pointwise product stage),
the flow's hold at FF after routing, and the placed cell count and starting utilization with the
spares. R26 signed off the derivative and both ECO 2 configurations side by side with
``--record`` on a replaced machine, with SIGNOFF PASS for all three, and wrote the derivative's
rows in ``runs/signoff.csv``; its row gives the derivative's figures, and those of the ECO 2
configurations equal R24's. R27, the first release run of Release 1.6, rebuilt every database
and then ran out of the machine's memory with three sign-off runs side by side, where the kernel
stopped the derivative's; it gave no verdict, and commit 5d5b2e4 runs at most two sign-offs at a
time. R28, the release run of Release 1.6, rebuilt every layout from a fresh clone and gave
SIGNOFF PASS for all three shipping configurations with R26's figures; its row gives the
derivative's. R29 rebuilt the layouts of the three shipping configurations and Release 1.0 and
probed a scan shift and the exit from it on their stitched netlists: no SRAM access during the
shift, and in 5 to 10 of 12 random seeds a weight or parameter word written on the first
npu_clk edge after ``scan_en`` fell, in both orders of leaving the shift that were tried. R30
ran ``make signoff`` after the scan harnesses came to share one wrapper, with SIGNOFF PASS for
all three shipping configurations and R26's figures; its row gives the derivative's.

Records: ``r01_trial_netlist.rst``, ``r02_first_route.rst``, ``r03_first_signoff.rst``,
``r04_second_signoff.rst``, ``r05_leakage_recovery.rst``, ``r06_clean_rebuild.rst``,
``r07_final_signoff.rst``, ``r08_faults_signoff.rst``, ``r09_release.rst``, ``r10_release.rst``,
``r11_eco1.rst``, ``r12_release_1_1.rst``, ``r13_bench_1_2.rst``, ``r14_release_1_2.rst``,
``r15_grade_trial.rst``, ``r16_grade_scan_enable.rst``, ``r17_grade_signoff.rst`` and
``r18_release_1_3.rst``, ``r19_bench_any_period.rst``, ``r20_release_1_4.rst``,
``r21_release_1_4_repeat.rst``, ``r22_bench_stride2_end.rst``, ``r23_eco2_signoff.rst``,
``r24_release_1_5.rst``, ``r25_compact_placement.rst``, ``r26_compact_signoff.rst``,
``r27_release_out_of_memory.rst``, ``r28_release_1_6.rst``, ``r29_scan_exit_probe.rst`` and
``r30_signoff_scan_wrapper.rst``.
