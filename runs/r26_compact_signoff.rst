================================================
R26 First whole sign-off of the derivative
================================================

R26 is the whole ``make signoff`` of commit ``8256044`` in the project's build folder on a
replaced machine, whose earlier build folder did not survive, with ``--record`` passed to the
sign-off command. make built every database from an empty build folder: Release 1.0's layout,
ECO 1 on it, the 1.2 GHz grade, ECO 2 on both, and the derivative ``dsc_engine_compact`` from
its own synthesis of ECO 2's product RTL (layout (c) of run R25, rebuilt with the same figures).
It then signed off ``dsc_engine_eco2``, ``dsc_engine_1200_eco2`` and ``dsc_engine_compact`` side
by side at five threads each, and ran the project's own checks of all of them. The only files
that differed from the commit were documents, which no stage reads. An earlier start of this
run on the first machine was cut off when that machine was shut down, before its last checks
had ended; nothing of it was kept.

From the sign-off reports and the end of ``make signoff``::

    SIGNOFF PASS dsc_engine_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS dsc_engine_1200_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       6 of 6 items passed, 611 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsc_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    compact_floorplan_check: 0 misses
    compact-checks: every check passed
    leakage: build/eco2/flow at the slow corner, 1.480 mW, the SRAMs' Liberty figures included
    leakage: build/compact/flow at the slow corner, 1.490 mW, the SRAMs' Liberty figures included
    signoff: every step passed
    make signoff exit 0 after 6121 s

``record`` is not applicable under ``--record``: the run wrote the derivative's 15 rows of
``runs/signoff.csv`` and left the rows of both ECO 2 configurations as they were, since their
figures did not move. ``frozen`` is not applicable to the derivative, whose configuration
freezes nothing. The goals of the derivative's limits (die width and height at most 160 um, die
area at most 25,600 um2, power at most 36 mW) and the product's (rows at most 2,100 and 1,100
cycles, die area at most 28,484 um2) passed:

::

    die_width_um    159.84 (at most 160)
    die_height_um   159.84 (at most 160)
    die_area_um2    25549 (at most 25600)
    power_mw        29.408 (at most 36)

The derivative beside the product
=================================

The product is ``dsc_engine_eco2``, Release 1.5's layout, whose figures R26 repeats. Sign-off
figures are from each configuration's report; "own" figures from ``make compact-checks``,
``make eco2-checks`` and ``make compact-leakage``.

================================  ========================  ========================  ==========
Figure                            Product, ECO 2            Derivative                Source
================================  ========================  ========================  ==========
Die                               191.808 x 148.500 um,     159.840 x 159.840 um,     sign-off
                                  28,483.5 um2              25,548.8 um2 (89.7%)
Core                              27,032 um2                24,186.5 um2              sign-off
Utilization, routed               57.2%                     63.5%                     sign-off
Cells synthesized, placed         49,777 and 59,480         49,441 and 57,732         sign-off
Cell area, routed                 9,762.3 um2               9,647.6 um2               sign-off
Wire length                       359,970 um                358,981 um                sign-off
Setup, func, SS                   +12.4 ps                  +13.3 ps                  sign-off
Setup, func, FF                   +232.9 ps                 +250.8 ps                 sign-off
Hold, func, SS                    +31.5 ps                  +25.5 ps                  sign-off
Hold, func, FF                    +4.7 ps                   +6.2 ps                   sign-off
Setup, shift, SS                  +44.9 ps                  +177.8 ps                 sign-off
Setup, shift, FF                  +515.1 ps                 +566.2 ps                 sign-off
Hold, shift, SS and FF            as func                   as func                   sign-off
Port skew                         19.9 ps                   16.5 ps                   sign-off
npu_clk insertion delay, macros   310.6 ps                  311.9 ps                  own
in (limit 350 ps)
npu_clk skew, macros in (limit    51.1 ps                   36.8 ps                   own
80 ps)
Clock slew, typical corner        44.3 ps (limit 60 ps)     52.7 ps (limit 60 ps)     own
SLVT at placement, tree, route,   3.8% at each ECO stage    6.5%, 7.5%, 7.1%, 3.8%    own
final
RVT, LVT, SLVT, final netlist     84.5%, 11.7%, 3.8%        83.2%, 13.0%, 3.8%        own
Leakage at SS, SRAMs included     1.480 mW                  1.490 mW                  own
Workload power                    29.51 mW                  29.41 mW                  sign-off
Static IR drop, VDD and VSS       0.78% worst               0.77% and 0.82%           sign-off
DRC markers, LVS                  0, clean                  0, clean (0 of 61,097     sign-off
                                                            nets open)
Bench, gate-level runs            16 of 16, 24 of 24        16 of 16, 24 of 24        sign-off
Dense and half-zero rows          2,049 and 1,025 cycles    2,049 and 1,025 cycles    sign-off
Coverage, lines and branches      100% and 100%             100% (970 of 970), 100%   sign-off
                                                            (391 of 391)
Mutants, all and control          100% and 100%             30 of 30, 20 of 20        sign-off
Planted faults                    6 of 6                    6 of 6                    sign-off
================================  ========================  ========================  ==========

The product's LVT share in the final netlist (11.7%) is the remainder of its RVT and SLVT
shares in run R24. Where the two differ:

* Setup at SS. The derivative's worst path is
  ``u_pw.drain_acc_even[18]`` to ``u_pw.u_requant_even.product_high[28]`` (+13.3 ps), in the
  pointwise requantizer; the product's is ``scan_en`` into the enable of a depthwise clock gate
  (+12.4 ps). The derivative gives up no setup.
* Hold. At FF the derivative's worst is a row SRAM's write data from ``u_act_input`` (+6.2 ps),
  and the product's ``act_tdata[22]`` into its input register (+4.7 ps). At SS the derivative's
  worst is a scan path inside the pointwise unit, +25.5 ps against +31.5 ps: it gives up 6.0 ps
  of hold at SS, with the bar at 0.
* Shift setup. In both, the worst shift path is the crossing from the AHB slave's host
  registers into ``u_ctrl.host_rdata``, bounded by one npu_clk period; it keeps 132.9 ps more in
  the derivative at SS.
* Leakage at SS is 10 uW higher (0.7%), with 1.3 points more LVT in the final netlist and the
  540 spare cells. Workload power is 0.10 mW lower: the sign-off report gives 4.83 mW of clock
  power against 4.94 mW and 5.31 mW of switching power against 5.37 mW.

Worst setup path of each class, final layouts
=============================================

From ``make compact-classes`` (the flow's timing at the slow corner with extracted wires; not
the sign-off command's, whose worst paths are above):

==========================  ===========  ===========
Class                       Product      Derivative
                            (ps)         (ps)
==========================  ===========  ===========
``scan_en``                 +16.2        +15.0
SRAM clock gate enables     +27.2        +50.8
``act_*`` inputs            +17.8        +19.0
``act_tready`` output       +283.9       +202.9
``res_*`` outputs           +223.3       +237.8
``res_tready`` input        +45.6        +47.7
``npu_rst_n``               +629.2       +549.6
AHB inputs                  +606.6       +587.8
AHB outputs                 +1134.4      +1109.6
Every clock gate enable     +27.2        +43.7
Pointwise product stage     +16.0        +16.2
Pointwise accumulate        +15.1        +15.9
SRAM read data              +211.9       +252.4
SRAM inputs                 +27.9        +59.8
Every path                  +14.2        +15.0
==========================  ===========  ===========

From ``make compact-busy-paths``, run on R26's build after R26, which added the target:

==========================  ====================  ====================
Path into busy, SS and FF   Product               Derivative
==========================  ====================  ====================
``res_tready``, setup       +45.6, +241.0 ps      +53.5, +259.7 ps
register terms, setup       +210.8, +576.7 ps     +210.9, +586.7 ps
``res_tready``, hold        +244.1, +123.6 ps     +241.1, +113.2 ps
register terms, hold        +205.1, +93.7 ps      +187.9, +78.2 ps
==========================  ====================  ====================

The pointwise product stage, which missed by 71.5 ps at placement (run R25), ends at +16.2 ps:
the clock tree stage's repair met it, as R25 showed.

Floorplan, spares and views
===========================

From ``make compact-floorplan-check`` and ``make compact-checks``, whose figures equal run R25's
layout (c)::

    floorplan_check: pass die 159.840 x 159.840 um = 25548.8 um2, square, within the slot (160 x 160 um, 25600 um2)
    floorplan_check: pass utilization on the scan netlist 59.5%, 59.8% with 67 um2 of spares (target 60.5% within 1)
    compact_floorplan_check: fill of the free rows 53.2% west (2337 of 4391 um2) and 60.9% east (6708 of 11019 um2) of x = 61.717 um; 58.7% overall
    spare_check: pass 540 spare cells, 1.01% of 53248 placed cells (from 0.5% to 1.5%)
    spare_check: pass farthest logic cell 14.1 um from a cluster's centre (at most 20 um), u_pw._49518_
    scan: PASS 8 chains, 12442 flops
    harness_check: PASS
    lef_pins: PASS all 248 pins keep their names, edges, directions, layers and sizes, and each edge its order (east 67, north 95, south 19, west 67)

The 540 spare cells are 0.94% of the 57,732 cells of the final layout.

.. image:: pictures/r26_compact.png
   :width: 480
   :alt: Routed layout of dsc_engine_compact in run R26: row SRAMs west, banks and parameter SRAM
         in the middle column, weight SRAM north-east, the pointwise unit east

Rebuilt layouts
===============

The final DEFs and netlists of Release 1.0, Release 1.1, the grade and both ECO 2 layouts that
R26 built equal, byte for byte, those that a build of Release 1.5's commit ``597e0c7`` made in a
separate folder on the same machine the same morning (``make eco2-finish grade-eco2-finish``).
The GDS files of the three layouts with GDS in that build (ECO 2, the grade and the grade with
ECO 2) differ only in the date fields of their library and structure headers: every record but
those is equal. The comparison was made by hand with sha256sum and a record-by-record reading of
the GDS, and is not committed.

Not covered
===========

The release bars (``--release``), with the record compared rather than written, which run R27
runs. CI was not run on this commit.
