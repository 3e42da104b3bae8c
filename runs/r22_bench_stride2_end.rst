===============================================
R22 Bench: the end of a stride-2 layer (ECO 2)
===============================================

R22 ran the bench by hand with ``tb/run_bench.sh`` on the RTL of every release and on ECO 2's,
at several npu_clk periods, and built no layout. The bench is that of commit ``e0ff1a7``, whose
stride2 run gained nine stride-2 layers. Four hold the last input row back until the last result
beat has been accepted, at R = 1 and R = 8, with and without back-pressure on the result stream.
Five release the last input beat from two cycles before to two cycles after the last result
beat. The RTL copies were made as ``make eco1-src`` and ``make eco2-src`` make them, in folders
outside the repository.

Before the fix
==============

On the RTL of Release 1.0 (``rtl/``) and on that of Release 1.1 and the 1.2 GHz grade (``rtl/``
with ECO 1), the extended stride2 run fails at both periods, at its first held row::

    $ RTL_DIR=rtl tb/run_bench.sh test=stride2
    test=stride2                 FAIL    0.48 s
      13841.332 ns  CHECK FAILED case stride2 R1, last row held: STATUS 00000002 and ROWS_DONE 1
      while the last input row is held after the last result beat, expected busy set and 1 rows
    $ RTL_DIR=rtl EXTRA_PLUSARGS=+period_ns=0.833 tb/run_bench.sh test=stride2
      12826.332 ns  CHECK FAILED case stride2 R1, last row held: STATUS 00000002 and ROWS_DONE 1 ...

Release 1.1's RTL fails with the same lines at the same times. With the error limit raised, the
run on Release 1.0 at 943 ps goes on to show the rest of design review row G7: the LAYER write
made while the row is held gets OKAY (``LAYER write of 00080112 while the last input row holds
busy got OKAY, expected ERROR``), and the held row's beats are then taken while the engine is
idle. These lines are the erratum of Releases 1.0 to 1.4.

A copy of the bench whose layers were all released around the last result beat, with no row
held, was also run on Release 1.0 at 943 ps. There only the exact BUSY_CYCLES check sees the
fault, one, two and three cycles short at offsets 0, +1 and +2 (``BUSY_CYCLES is 585, expected
586``). That copy is not committed.

With ECO 2
==========

On ECO 2's RTL every run passes at every period, random seed 10 at 800 ps included (the failure
of run R19). The workload's figures stay 2,049 and 1,025 cycles at every period.

========  ================  ==========================  ====================
Period    Runs passed       stride2 run, wall time      12 runs, wall time
========  ================  ==========================  ====================
800 ps    12 of 12          0.81 s                      23.4 s
833 ps    12 of 12          0.77 s                      25.2 s
870 ps    12 of 12          0.80 s                      25.4 s
900 ps    12 of 12          1.08 s                      27.8 s
943 ps    12 of 12          0.54 s                      22.9 s
1000 ps   12 of 12          0.77 s                      24.1 s
========  ================  ==========================  ====================

The machine was shared during these runs (load average 3 to 6), so the wall times are loose. The
870 and 900 ps runs used the bench before its last edit, which changed a comment only.

For every layer, BUSY_CYCLES must equal the later of the edge that accepts the last result beat
and the edge after the one that takes the last input beat, less the first edge that sees
``act_tready`` high for the layer, plus two. That relation follows from the RTL: busy rises and
BUSY_CYCLES clears at the start, and ``act_tready`` is first seen high two edges later. In the
five released layers it gave 587, 586, 586, 587 and 588 cycles at offsets -2 to +2.

The sign-off command's function checks of ``signoff/dsc_engine_eco2.toml`` on this RTL (``--only
design,bench,coverage,mutants``) passed: design 14 of 14, bench 16 of 16, lines 970 of 970 and
branches 391 of 391, mutants 30 of 30 and 20 of 20 in control logic.

Probes
======

No mutant of the sign-off command's draw touched ECO 2's gates, so three hand mutants were made
in copies, with the RTL assertion removed so that only the bench could catch them: the input term
dropped from the result end, the mask of ``layer_start`` dropped, and ``~input_open`` dropped.
The stride2 run failed on each. A second draw of mutants (``--seed 2``, not the sign-off's) left
five survivors, all outside ECO 2, which no test answers yet:

* ``pw_unit.sv`` line 407, a term of ``hit_next`` held at 1
* ``pw_unit.sv`` line 582, bit 3 of ``param_pass + 1`` held at 0
* ``dw_unit.sv`` line 381, the reset value of ``feed_first`` inverted
* ``dw_unit.sv`` line 186, the reset value of ``issue_compute`` inverted
* ``ctrl_regs.sv`` line 168, ``seen_low`` held at 1

What the bench does not see
===========================

* The start edge itself is not visible at the ports, so the exact BUSY_CYCLES relation ties
  busy's fall to the first edge of ``act_tready``. A design that moved both by the same number
  of cycles would pass, and only the range check bounds the start to the bus write.
* Between the bench raising its beat limit, just before the CTRL write, and the start, the
  every-cycle check that ``act_tready`` stays low is off.
* A held row is sent once the bus polls have read busy, about 150 cycles after the last result
  beat. The five released layers cover the cycles around the last result beat.
* On the RTL the planted fault ``busy_ends_at_last_result`` first trips the assertion
  ``input_ready_only_while_busy``, 138 ns before the bench's own STATUS check.
