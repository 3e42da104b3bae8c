===============================
R03 First whole sign-off run
===============================

The first layout that make built from a clean folder through fill and the GDS merge, and the
first whole run of the sign-off command on it, in both modes at the slow, typical and fast
corners. The layout predates two RTL changes (the reset on ``res_tlast`` and the clock gate of
the pointwise requantization pipes), so the RTL check against it was expected to fail.

Verdict and failing items, from the sign-off report::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 27 ports meet logic with no buffer or pad between: act_tlast, act_tvalid, haddr[0], ...
    PASS  slack        42 of 42 items passed
    FAIL  rtl          5 of 6 items passed
          fail registers: 1 of 12444 registers' next states differ from the RTL: u_res.res_tlast
    FAIL  drc          3 of 4 items passed
          fail rule/M7.W.2: 14 of 'Max. horizontal width of M7 : 640nm' at (95.90, 13.86) ... stock blocks have none
    ERROR record       runs/signoff.csv has no row for dsc_engine
    SIGNOFF FAIL dsc_engine (not signed off): 25 passed; failed: rtl, drc, electrical, record

Every other check passed: lock, design, bench, coverage, mutants, gatesim, size, equiv,
structure, crossings, placement, macros, grid, routing, power, ir, lvs, corners, parasitics,
clocks, sdc, constrained, exceptions and goals.

=================================  ==========================
Figure                             Value
=================================  ==========================
setup slack (func, SS)             +30.5 ps
hold slack (func, FF)              +7.9 ps
clock latency, skew (registers)    265 ps, 31 ps
clock slew at TT                   47.3 ps (limit 60)
static IR drop                     0.95% (limit 3%)
power (workload)                   51.5 mW, leakage 1.25 mW
cells placed, utilization          59,211, 57.2%
router violations, DRC (judged)    0, 14
mutants, control mutants           96.7%, 95%
lines, branches covered            100%, 98.7%
=================================  ==========================

Diagnosis and fixes:

* The port buffers were missing because synthesis tied some inputs and outputs straight to logic.
  The placement repair stage now buffers every signal port (134 inputs, 109 outputs).
* The M7 width markers lay on the M6-to-M8 stacks. M6 and M8 both run east to west, and the
  stack along their overlap left M7 shapes as long as the core. M7 now carries its own 0.544 um
  straps north to south, and M6 meets M8 only through them.
* The RTL mismatch needs only a layout built from the current RTL.
* runs/signoff.csv is written by a run with ``--record``.

The layout picture of this run is ``runs/pictures/r03_first_signoff.png``.
