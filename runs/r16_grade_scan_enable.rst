=====================================================
R16 The grade's scan_en tree and macro gates
=====================================================

R16 is the set of grade layouts that followed the trial R15, each with the fixes that the one
before justified, on edits that commit ``38927a3`` later took in. Each ran the whole flow at 8
threads with the stage checks as committed, unless noted, and the last was signed off whole.
The bench ran at 833 ps beside them.

Cause
=====

In R15 the ``scan_en`` tree was the only class that missed at placement (-49.6 ps), and its
paths to the hclk registers were the worst after the clock tree. The inside budget of
``scan_en`` is 472 ps at 833 ps, less the scan flop's SE setup of 77 to 87 ps at SS, and to the
hclk registers about 180 ps (R15). The RVT tree had its root at the centroid of 14 branches
spread over the die, and placement repair put RVT buffers on the root's long wires. Separately,
the weight SRAM's gate hung 80 um from its feeder and broke the clock slew limit.

Runs
====

======  ============================================  ==========  ==========================================
Layout  Settings                                      Placed WNS  Result
======  ============================================  ==========  ==========================================
2       LVT tree, a spine level of 4, root at the     -31.2 ps    the clock tree stage stopped on its setup
        centroid                                                  check, -1.5 ps from scan_en to
                                                                  u_ahb.host_wdata[24]
3       SLVT tree, leaves of 12, root at the pin,     -63.9 ps    routed, but 33 clock pins over the final
        macro gates on the gated registers' leaves                check's 54 ps guard band (59.6 ps)
4       as 3, tree nets held from every repair        -0.8 ps     the clock tree stage stopped: a split
                                                                  clock gate's SE cannot join a held net
                                                                  (ODB-0373)
5       as 3, tree nets held from placement repair    -0.8 ps     every stage passed, sign-off below
        only, the leaf driver of each macro gate
        sized up a step
======  ============================================  ==========  ==========================================

In layout 2, placement repair put a BUFx3 RVT of 78.7 ps between the port buffer and the root.
In layout 3 it sized the root down to BUFx2 and put two BUFx3 RVT buffers of 76 and 100 ps on the
root's wires to the spines. Holding the tree's nets from the placement's repair, and giving them
back afterwards, took the placed worst path off ``scan_en``: in layouts 4 and 5 it is the
pointwise product stage, at -0.8 ps with ideal clocks. In layout 3 the macro gates first hung on
the leaf nets of the gated registers' tree, which the tree builder had sized for their own load;
sizing each such leaf's driver up a step brought the worst clock edge at the typical corner to
52.9 ps in layout 5.

Sign-off of layout 5
====================

The flow ended at +15.1 ps of setup at SS and +5.9 ps of hold at FF, with 82.6% RVT and 3.7%
SLVT after recovery, which left the tree's 258 cells in LVT and SLVT alone. From the sign-off
command's report of the whole configuration::

    PASS  slack        42 of 42 items passed
    PASS  faults       5 of 5 items passed
    PASS  goals        4 of 4 items passed
    OPEN  bench        15 of 16 items passed
            fail run/test=reset_ack,seed=9: BENCH FAIL, after: 216021.332 ns  96 short resets ...
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      22 of 24 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL dsc_engine_1200 (not signed off): 25 passed; failed: coverage, mutants, gatesim, record; open: bench

The worst setup is +9.9 ps at SS, from ``res_tready`` to ``u_res.rows_done[3]``, then
+11.2 ps in the pointwise product stage and +12.5 ps from ``scan_en`` to the weight SRAM. The
worst hold is +8.4 ps at FF. Workload power is 30.49 mW against the grade's goal of 40.7 mW.
The record check had no row for the configuration yet.

The bench
=========

At 833 ps eleven of the twelve runs pass, and the workload run measures 2,049 and 1,025 cycles
a row. The reset_ack run ends on the bench's own 300 us watchdog, after its first loop (96 short
resets, all correct, at 216,021 ns against 56,664 ns at 943 ps). Three npu_clk periods of
833 ps are 1 ps short of the 2.5 ns hclk period, so the run's searches for an hclk edge at a
given npu_clk phase wait up to 833 hclk cycles. A hand run of the locked script on the grade's
RTL, with ``EXTRA_PLUSARGS="+period_ns=0.833 +watchdog_us=3000"``, passed every check::

    216021.332 ns  96 short resets over a pending write: the next write got OKAY and was performed 96 times ...
    353638.832 ns  both resets over a pending write: the next write got OKAY 51 times and ERROR 21 times ...
    1018101.332 ns  320 commits cleared by both resets: 160 performed, next write OKAY 200 times and ERROR 120 times
    test=reset_ack,seed=9        PASS   15.40 s

The bench is locked for the grade, so the run stands in ``tb/pending``, with the items of the
coverage, mutants and gate-level checks that need every run to pass.

Not yet right in R16
====================

Layout 5's pins and bank columns were not Release 1.0's: the pins were placed afresh, and the
banks' column came from the split of the cell area between the units, which moved it 0.8 um.
``scripts/lef_pins.py`` found 233 of the 248 abstract pins different. Run R17 takes the places
from Release 1.0's floorplan.
