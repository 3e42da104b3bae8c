==============================
R05 Leakage recovery that acts
==============================

Run R04 signed off, but its leakage recovery stage swapped nothing. The stage stopped once the
layout reached 40% RVT, and the routed layout already had 75.8%, so 8.1% of the cells stayed
SLVT and 16.1% LVT wherever repair had put them. At the slow corner the cells leaked 0.47 mW
of the block's 1.63 mW. The other 1.16 mW belongs to the nine macros, whose views fix it.

The stage now swaps every logic cell that has the slack for it (commit ``7f61e88``). It first
takes SLVT cells to LVT and then LVT cells to RVT, the cells with the most slack first, in
groups of 1,500. A swap stands only while setup keeps 15 ps at the slow corner, hold keeps its
slack, and no slew, capacitance or fanout violation appears at either corner. The stage undoes
the cells on failing paths and the drivers of new violations first. A group that still breaks
the guard band is halved and tried again, because a swapped cell can slow a path that only
passes its driver. The 1,575 LVT and SLVT clock cells are left alone.

The layout was rebuilt by ``make signoff`` in a build folder that started empty this session.
The stages up to routing ran at commit ``5f0cb2b``, whose inputs to those stages equal
``7f61e88``'s, and the recovery and every later stage ran at ``7f61e88``.

From the recovery stage's log::

    recover: before, 59439 cells, RVT 75.8%, LVT 16.1%, SLVT 8.1%
    recover: leakage 1.630 mW slow, 1.200 mW fast before
    recover: 12802 candidates, 1575 clock cells left alone
    recover: after SL to L, 59439 cells, RVT 75.8%, LVT 20.4%, SLVT 3.8%
    recover: after L to R, 59439 cells, RVT 84.5%, LVT 11.7%, SLVT 3.8%
    recover: leakage at the slow corner 1.480 mW, was 1.630 mW
    timing: 5_3_recover slow setup WNS 15.1 TNS 0.0, hold WNS 30.0 TNS 0.0 ps
    timing: 5_3_recover fast setup WNS 235.4 TNS 0.0, hold WNS 6.7 TNS 0.0 ps

The stage kept 2,570 of the SLVT-to-LVT swaps and 5,149 of the LVT-to-RVT swaps. The
2,249 SLVT cells that remain had less than 20 ps of slack or broke the guard band when
swapped. About 1,640 of them are in ``u_pw`` and 510 among the top level's repair and port
buffers. The ECO stage found nothing to mend.

From the sign-off report::

    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS dsc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ===============  ===============
Figure                                 R04              R05
=====================================  ===============  ===============
final netlist RVT, LVT, SLVT           75.8, 16.1,      84.5, 11.8,
                                       8.1%             3.8%
leakage at the slow corner (stage)     1.630 mW         1.480 mW
leakage at the typical corner          1.25 mW          1.21 mW
(sign-off, macros 1.16 mW)
power on the workload (sign-off)       51.8 mW          51.7 mW
setup slack, func at SS                +22.2 ps         +13.6 ps
setup slack, shift at SS               +164.1 ps        +44.9 ps
hold slack, worst (FF)                 +4.7 ps          +5.8 ps
clock latency, skew (registers)        256 ps, 39 ps    256 ps, 39 ps
clock slew at TT (limit 60)            32.2 ps          32.2 ps
static IR drop (limit 3%)              1.56%            1.56%
cells placed, utilization              59,449, 57.2%    59,449, 57.2%
=====================================  ===============  ===============

The worst setup path at sign-off is now the scan-enable input (40% of the period outside) into
the SE pin of a clock gate in ``u_dw``, +13.6 ps, where the stage had read +15.1 ps. The
recovery moved some of that path's scan-enable buffers to RVT. The worst path in shift mode is
the AHB read-data crossing, whose 943 ps maximum delay holds in both modes and now has
+44.9 ps. Hold rose slightly because the swapped cells are slower.

The project's own checks all passed on this layout: clock insertion 310.6 ps and skew 51.1 ps
with the macros, worst clock slew at the typical corner 44.3 ps, SLVT at most 10.0% at every
stage (after the tree) and 3.8% in the final netlist with 84.5% RVT, utilization 53.7% on the
scan netlist, the floorplan check, all eight chains shifted clean and every control output
known after reset. ``make signoff`` ended with exit 0 after 2,865 s on four threads.

Not checked here: antennas (the kit has no antenna rules), the DRC deck's other 240 windows,
and leakage and timing of the macros beyond their typical-only views, so those figures are
estimates. The swaps keep every footprint and wire, so the layout picture is the same as R04's
(``runs/pictures/r04_second_signoff.png``).
