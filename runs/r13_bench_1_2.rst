=============================
R13 Release 1.2 testbench
=============================

R13 is the sign-off command's lock, design, bench, coverage, mutants, gatesim, faults and power
checks of both configurations, with ``--record``, at commit ``92507f9``. It ran on Release 1.1's
layouts and netlists as built for run R11, which R12 rebuilt with the same figures, since
Release 1.2 changes only the testbench, its SRAM models, a planted fault and the documents. The hand runs below were made with
``tb/run_bench.sh`` on copies of the RTL, with ``RTL_DIR`` pointing at the copy.

Cause
=====

Release 1.1's README listed three weaknesses of the bench.

* Two mutants survived. ``dw_unit`` with ``last_group`` never true survived Release 1.0's draw,
  and ``ctrl_regs`` with ``op_error`` loaded when ``start`` is low, which samples busy one cycle
  before the request is taken, survived both draws.
* With the hold-off of design review case S2 and its assertion removed, every run passed.
* With ECO 1's gates, a deselected macro sees no clock edge, and the SRAM models changed their
  read data only on such an edge, so a design that used read data late passed.

The first mutant leaves the depthwise unit active after the layer. A LAYER write with another
row count then restarts its prefetch, and it makes 12 parameter SRAM reads while idle, which no
port shows. The second mutant gives ERROR to an access that the engine takes in the first
cycle after busy falls, which the interface had left open.

Fix
===

* The specification gives the depthwise unit's parameter reads (12 a group, none while idle).
  The parameter SRAM's model counts its reads of words 0 to 191, and the bench compares the
  count at the end of every layer and run (``72a07fa``).
* The interface gives the cycle in which busy decides a refusal. The ahb run makes 16 parameter
  commits whose request is taken on the npu_clk edges around the one that accepts a layer's last
  result beat (``0a28ee9``).
* The reset_ack run sweeps 320 variants of both resets clearing a weight commit that the npu
  side, just out of a short reset, performs and answers after the clear (``542aefc``).
* The SRAM models also rotate their read data 1.5 npu_clk periods after a read that no further
  edge follows (``72a07fa``), and ``tests/faults/late_param_read.patch`` plants a host parameter
  read taken a cycle late in both configurations (``f705aee``).

Each mutant applied by hand
===========================

``dw_unit.sv`` line 69 with bit 4 of ``cfg_out_rows - 5'd1`` inverted, on ``rtl/`` and on the
ECO's patched copy alike, fails 6 of the 12 runs (stride2, workload, npu_reset, hclk_reset,
reset_ack and scan_exit pass)::

    test=small     18041.332 ns  CHECK FAILED case small16: the parameter SRAM made 264 reads of
                                 words 0 to 191, expected 252
    test=ahb       83016.332 ns  CHECK FAILED case small16: the parameter SRAM made 658 reads of
                                 words 0 to 191, expected 646
    test=random    12233.832 ns  CHECK FAILED case mini: the parameter SRAM made 204 reads of
     seed=10                     words 0 to 191, expected 192

``ctrl_regs.sv`` line 132 with ``if (!start)``, on both copies, fails the ahb run::

    87771.332 ns  CHECK FAILED commit taken in the npu_clk cycle that ends at 87757966 ps, last
                  result beat accepted at 87757023 ps: ERROR, expected OKAY

Case S2
=======

With ``no_holdoff.patch`` applied and the assertion ``request_held_off`` commented out in that
copy alone, the reset_ack run fails 14 of the 320 new variants (clock phases 3 and 4 of 8, npu
reset widths of 0.1 to 1.3 ns, the next access at once). The run was repeated with Verilator's
error limit raised to list them all::

    112753.832 ns  CHECK FAILED iteration 120: LAYER read after both resets returned 4ffc2fa8,
                   later 00090011
    113448.832 ns  CHECK FAILED iteration 122: LAYER read after both resets returned ce000793,
                   later 000b0011

In each, the npu side performed the cleared commit and answered OKAY one hclk cycle after the
clear. The next write took that answer, which matched its own outcome, and the LAYER read after
it took the write's answer. Without the patch all 320 variants pass, 192 commits of them
performed.

Late read data
==============

With Release 1.1's bench and models (commit ``3d21277``) and the fault applied, the ECO's RTL
passed all 12 runs and release 1.0's failed all 12. With Release 1.2's, both fail all 12, with
the same words::

    test=ahb  54346.332 ns  CHECK FAILED parameter SRAM read-back: parameter word 102 lane 0 read
                            8d30a93c, expected c698549e

Results
=======

From the sign-off reports of both configurations::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            note: all: set aside by rule, without proof, and redrawn: 13
            note: control: set aside by rule, without proof, and redrawn: 101
    PASS  faults       5 of 5 items passed
    N/A   record       3 figures were written to runs/signoff.csv, not compared
    figures: bench_dense_row_cycles=2049 bench_sparse_row_cycles=1025 power_mw=29.508

=======================  ==================  ==================  ==================  ==================
Figure                   1.0 layout, R12     1.0 layout, R13     ECO layout, R12     ECO layout, R13
=======================  ==================  ==================  ==================  ==================
Mutants, all             29 of 30            30 of 30            30 of 30            30 of 30
Mutants, control         19 of 20            20 of 20            19 of 20            20 of 20
Planted faults           4 of 4              5 of 5              4 of 4              5 of 5
Coverage, lines          970 of 970          970 of 970          970 of 970          970 of 970
Coverage, branches       391 of 391          391 of 391          391 of 391          391 of 391
Workload power           51.71 mW            51.71 mW            29.46 mW            29.51 mW
Dense and sparse rows    2,049 and 1,025     2,049 and 1,025     2,049 and 1,025     2,049 and 1,025
=======================  ==================  ==================  ==================  ==================

Each draw also had two mutants that the command set aside by its rules and redrew: bit 6 of the
weight SRAM's address inverted at every access, and the hold value of ``fetch_half`` in
``dw_unit``, whose clock gate opens only when it is loaded, so that the change shows only when
the gate's test pin rises.

The ECO's power rose by 0.05 mW because the models now rotate read data once after each read
of a gated macro, which adds toggles on its output nets. Release 1.0's macros see an edge in
every cycle, so their models never age data by time, and its power did not move. The ECO's
``power_mw`` row of ``runs/signoff.csv`` was renewed by this run.

Unchecked: the rest of the sign-off checks, which depend only on the layouts, were not run here,
and the 14 failing S2 variants come from a hand run, since a planted fault keeps the assertion
that catches it first.
