===================================
R19 Bench at other npu_clk periods
===================================

R19 is a set of hand runs of the bench, made to show that it runs at npu_clk periods other
than 943 ps after the phase searches were bounded (commit ``e7a324f``; Vetchling-DSC
specification, section Bench at other clock periods). No layout was built. Each period had a
bench build of its own, from ``rtl/`` (Releases 1.0 and 1.2) and from the grade's patched copy
of the RTL (``make grade-src``, Release 1.1's RTL), with every run of tb/run_bench.sh and
``EXTRA_PLUSARGS=+period_ns=...`` (none at 943 ps). Four builds ran side by side, so the wall
times below are those of a loaded machine.

reset_ack at each period
========================

The reset_ack run passes at every period tried, on both RTLs, with the same simulated time on
both. Its 584 phase searches all reached their windows.

=======  ===============  ===============  ===============  =========================================
Period   Simulated time   Wall time,       Wall time,       Searches ending after one stretched
                          grade RTL        rtl/             hclk low phase (longest stretch)
=======  ===============  ===============  ===============  =========================================
800 ps   170,386.7 ns     3.07 s           2.49 s           554 of 584 (734 ps)
833 ps   170,757.9 ns     2.73 s           2.43 s           568 of 584 (728 ps)
870 ps   171,271.1 ns     2.62 s           2.70 s           576 of 584 (863 ps)
900 ps   174,412.7 ns     2.56 s           2.50 s           570 of 584 (888 ps)
943 ps   174,086.6 ns     2.44 s           2.56 s           536 of 584 (926 ps)
1000 ps  175,039.7 ns     2.29 s           2.75 s           344 of 584 (917 ps)
=======  ===============  ===============  ===============  =========================================

With the earlier searches, which waited for the phase to drift into its window, the same run
needed 199 us at 943 ps and 1,018 us at 833 ps (runs R16 and R17), and at 800, 900 and 1,000 ps
it did not end within the 300 us watchdog. Every stretch is shorter than one npu_clk period,
as the bound says. At 833 ps on the grade's RTL the run reports::

    96 short resets over a pending write: the next write got OKAY and was performed 96 times, ERROR and not performed 0 times
    both resets over a pending write: the next write got OKAY 51 times and ERROR 21 times, each matching LAYER
    320 commits cleared by both resets: 160 performed, next write OKAY 200 times and ERROR 120 times
    parameter SRAM reads of words 0 to 191 matched in 0 windows, 2 restarted after a reset or an aborted read
    584 phase searches reached their windows, 568 of them after one stretched hclk low phase (at most 728 ps)
    BENCH PASS

The other searches: the hclk_reset run's 128 all needed a stretch (at most 600 ps at 800 ps,
712 ps at 833 ps, 893 ps at 943 ps), and the ahb run's 16 commits around the end of a layer
needed 0, 2, 3 and 0 stretches at 800, 833, 943 and 1,000 ps.

After the watchdog became a constant (commit ``0e13e93``), reset_ack and workload were run
again on the grade's RTL at 833 ps and passed, with the same figures.

The other runs
==============

At 833, 870, 900, 943 and 1,000 ps all 12 runs pass on both RTLs, 120 runs in all, and the
workload run gives ``dense_row_cycles`` 2,049 and ``sparse_row_cycles`` 1,025 at every period.
At 800 ps eleven runs pass on both RTLs and ``+test=random +seed=10`` fails on both::

    77328.832 ns  CHECK FAILED case stride2: layer finished with 961 of its 972 input beats accepted

This is a miss of the design, not of the bench, and the earlier bench gave the same failure at
800 ps. When busy falls at the stride-2 layer's last result beat, 11 beats of its discarded
last input row are not yet taken, and the activation input takes them after busy fell, where
section Control of the specification accepts beats only while busy. Design review row G7 lists
it as open: the layouts of Release 1.4 do not change.

The S2 hold-off at each period
==============================

The planted fault ``no_holdoff`` was applied by hand to a copy of ``rtl/``, with the slave's
assertion ``request_held_off`` commented out, and reset_ack was run with
``+max_errors=1000 +verilator+error+limit+1000`` at each period. At 943 ps it fails at its
scoreboard in the same 14 of the 320 variants of both resets clearing a commit as in run R13
(iterations 120 to 132 and 160 to 172, even numbers, two checks each). At 800, 833, 870, 900
and 1,000 ps it passes. The earlier bench passed it at 833 and 870 ps and did not end at 800,
900 and 1,000 ps. In the grade, at 833 ps, only the assertion therefore catches a missing
hold-off; the sign-off command's planted fault keeps the assertion, so the faults check still
catches it.

Bench weaknesses of Release 1.2, as they now stand
==================================================

* The S2 hold-off fails the scoreboard only in a hand run without the assertion, and only at
  943 ps: at the other periods tried no variant fails.
* The checks of the parameter reads skip a window that holds an npu reset or an aborted host
  read, and the reset_ack run judges none (0 windows matched, 2 restarted, at every period).
