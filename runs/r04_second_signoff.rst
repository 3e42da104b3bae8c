==============================================
R04 Port buffers, M7 straps and a passing run
==============================================

The layout built by make after the two fixes of R03 (a buffer on every signal port, and M7
straps between M6 and the M8 and M9 mesh), from the current RTL, and the second whole run of the
sign-off command on it, with ``--record``. It is the first layout that the sign-off command
passes.

From the sign-off report::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 60 of the die's 300 windows; --seed draws others
          note: 32375 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS dsc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ===============  ===============
Figure                              R03              R04
==================================  ===============  ===============
setup slack, func at SS             +30.5 ps         +22.2 ps
setup slack, shift at SS            not recorded     +164.1 ps
hold slack, worst (FF)              +7.9 ps          +4.7 ps
clock latency, skew (registers)     265 ps, 31 ps    256 ps, 39 ps
clock slew at TT (limit 60)         47.3 ps          32.2 ps
port skew                           17.2 ps          19.8 ps
ports without a buffer              27               0
DRC markers judged                  14 (M7.W.2)      0
static IR drop (limit 3%)           0.95%            1.56%
power, leakage                      51.5 mW, 1.25    51.8 mW, 1.25
cells placed, utilization           59,211, 57.2%    59,449, 57.2%
wire length                         380,376 um       359,245 um
==================================  ===============  ===============

The IR drop rose with the new straps, because M6 now reaches the mesh through the M7 straps at
21.6 um pitch rather than along the whole length of every eighth M6 strap. It stays at half the
limit. Hold at the fast corner is the thinnest margin, +4.7 ps against the 8 ps uncertainty that
the figure already includes, on an input path of the AHB port.

The flow's own stage reports for this layout (``make finish``, slow corner setup, fast corner
hold, clock with the nine macros):

=================  =================  ================  ====================  ==========
Stage              Setup WNS / TNS    Hold WNS / TNS    Insertion / skew      SLVT, RVT
=================  =================  ================  ====================  ==========
3_place (ideal)    -13.0 / -17.1 ps   not timed         not built             7.7%, 75.4%
4_cts              +30.3 / 0          +10.0 / 0         305.1 / 34.2 ps       10.0%, 75.0%
5_route            +17.4 / 0          +6.7 / 0          310.6 / 51.1 ps       8.1%, 75.8%
6_final            +17.4 / 0          +6.7 / 0          310.6 / 51.1 ps       8.1%, 75.8%
=================  =================  ================  ====================  ==========

Global routing started at 3,416 tracks of overflow and ended at none; detailed routing ended with
no violation. Leakage recovery swapped nothing, because the layout is already 75.8% RVT against
the 35% floor and its own 40% aim.

The project's own checks on this layout all passed: clock insertion 310.6 ps and skew 51.1 ps
with the macros (limits 350 and 80), worst clock slew at the typical corner 44.3 ps, SLVT at
most 10.0% at every stage and 8.1% in the final netlist with 75.8% RVT, utilization 53.7% on the
scan netlist, the floorplan check with no miss, all eight chains shifted clean (1,555 and 1,556
flops) and every control output known after reset in the four-state check.

Not checked here: antennas (the kit has no antenna rules), the DRC deck's other 240 windows,
and any timing on SRAM paths beyond the typical-only views with their 10% derate, so those
paths' slack is an estimate. The layout picture is ``runs/pictures/r04_second_signoff.png``.
