===============================================
R25 Placed and routed trials of the derivative
===============================================

R25 laid out ``dsc_engine_compact`` (Release 1.5's product RTL, synthesized anew at 943 ps)
three times in ``build/compact`` at 4 threads, to judge its floorplan at placement and global
route before any record of a sign-off. The three layouts differ only as the commits below
changed the derivative's own scripts; the floorplan, the macros and the banks' place are the same
in all three. Each ran the whole flow to the final database, since the stages take about eight
minutes in all, but each was judged at placement and global route first.

==========  ==========================================  ==========================================
Layout      Scripts                                     What it showed
==========  ==========================================  ==========================================
(a)         commit ``38a844b`` before the ties' nets    the clock tree step gave every tied spare
            were kept whole                             input a tie cell of its own (864 cells);
                                                        global route ended with 1 track over on 1
                                                        gcell edge
(b)         ties' nets kept whole, south pins scaled    no overflow; routed hold at FF -4.8 ps on a
                                                        removal check from ``scan_mode``; the
                                                        first sign-off run stopped at the netlist
                                                        reader, on a net named as its tie cell
(c)         commit ``8072a6e``                          no overflow; the layout that run R26 signs
                                                        off
==========  ==========================================  ==========================================

Floorplan
=========

``flow/compact_floorplan.tcl`` takes the slot from the locked goals (160 x 160 um, 25,600 um2)
and rounds the core down to 720 site pairs and 288 double rows: core 155.520 x 155.520 um, die
159.840 x 159.840 um, 25,548.8 um2. The synthesis gives 49,450 cells with the nine macros,
12,444 registers and 8,696 um2 of cells after the scan swap (the product's synthesis of Release
1.0 had 8,806 um2). The row SRAMs stand flush with the west and south core edges, the banks on
the south edge, the parameter SRAM on the north edge above them and the weight SRAM in the
north-east corner, so no halo is kept where a macro meets the core's edge. The script puts the
banks where the free rows west and east of the line between the bank columns fill alike by the
planned cell areas (the pointwise unit, the result buffer, control and the AHB slave east; half
the bank arbiter on each side): banks at x = 53.298 um, line at x = 61.717 um, 56.3% planned
fill west and 56.2% east.

From ``make compact-floorplan-check`` on layout (c)::

    floorplan_check: pass die 159.840 x 159.840 um = 25548.8 um2, square, within the slot (160 x 160 um, 25600 um2)
    floorplan_check: pass utilization on the scan netlist 59.5%, 59.8% with 67 um2 of spares (target 60.5% within 1)
    compact_floorplan_check: fill of the free rows 53.2% west (2337 of 4391 um2) and 60.9% east (6708 of 11019 um2) of x = 61.717 um; 58.7% overall
    spare_check: pass farthest logic cell 14.1 um from a cluster's centre (at most 20 um), u_pw._49518_
    compact_floorplan_check: 0 misses

The free rows are 15,410 um2 against the product's 17,916 um2 (14% fewer), and placement fills
them to 57.0% against the product's 49.6%. The plan expected about 15,141 um2 and 59.5%: the
macros that stand flush with the core's edges keep no halo there.

Placed timing by class
======================

``make compact-place-classes`` times the placed database of the derivative and of the product's
flow (Release 1.0's RTL, rebuilt unchanged), at the slow corner with ideal clocks, scan flops,
clock gates, 5% OCV and 28 ps of uncertainty.

==========================  ===========  ============  ============
Class                       Product      Derivative    Derivative
                            (ps)         (a) (ps)      (c) (ps)
==========================  ===========  ============  ============
``scan_en``                 +4.3         -37.6         -46.6
SRAM clock gate enables     none         +184.4        +201.5
``act_*`` inputs            +143.8       +122.3        +115.9
``act_tready`` output       +347.4       +242.1        +262.5
``res_*`` outputs           +291.2       +283.5        +291.3
``res_tready`` input        +89.9        +97.5         +97.6
``npu_rst_n``               +901.8       +881.3        +734.8
AHB inputs                  +634.3       +539.5        +629.1
AHB outputs                 +1167.5      +1152.1       +1150.6
Every clock gate enable     +255.5       +184.4        +201.5
Pointwise product stage     +53.8        +36.8         -71.5
Pointwise accumulate        +52.6        +28.8         +1.6
SRAM read data              +220.2       +250.2        +276.6
SRAM inputs                 +4.3         +156.3        +149.7
Every path                  -13.0        -37.6         -71.5
==========================  ===========  ============  ============

The product's worst placed path is in the depthwise multipliers (-13.0 ps). Release 1.0's RTL has
no SRAM clock gates, so that class is absent there. ``scan_en`` misses at placement in both
derivative layouts because its budget counts from a register clock pin with ideal clocks; after
the tree, the capture pins lie about 250 ps later, and the class passes.

Layout (c) missed by 71.5 ps at placement, 7.6% of the period and past the plan's 5%, in the
pointwise product stage: ``u_pw.entry_value[0][1]``, at x = 84.6 um, drives its 8-bit operand
through two repair buffers of fanout 27 and 40 to multipliers that span 54 x 61 um, and one
full adder inside a multiplier drives 4.3 fF with a 169 ps edge. Global placement ended at
-61.8 ps worst, so legalization and repair cost about 10 ps. Layouts (a) and (b) share one
placement, since the spares come after it, and it differs from (c) only in the south pins'
places; it placed the same class at +36.8 ps, so the placer's spread in the pointwise region is
about 100 ps at this fill. One idea was tried and dropped: an inclusive
region for the 32 entry registers east of the banks. The flow's placer closes any region to all
other cells (GPL-0301, 185% utilization outside it), and the worst startpoint already stood east
of the banks; three entry registers of lanes 0 and 1 stand west of them, on read data whose
paths keep over 200 ps.

Layout (c) went on to routing because the clock tree stage, which is where the flow first
repairs setup, met it: +17.8 ps of setup at SS and +10.0 ps of hold at FF after repair.

Global route
============

================================  ================  ================  ================
Figure                            (a)               (b)               (c)
================================  ================  ================  ================
Overflow after global route       1 track on 1      0                 0
                                  edge
Tightest area, of what detailed   107% at (80.9,    106% at (80.9,    99% at (79.8,
routing can fill                  67.3) um          68.4) um          67.3) um
Setup at SS, global route         +2.7 ps           +10.2 ps          +4.9 ps
(before repair)
Setup at SS after repair          +18.0 ps          +10.2 ps          +17.9 ps
Hold at FF after repair           +10.2 ps          +10.1 ps          +10.0 ps
================================  ================  ================  ================

The tightest area of all three lies just east of bank 1's pin halo, where the banks' read data
turn north and south into the pointwise lanes. Layout (a)'s overflow was on a horizontal gcell
edge at (110.0, 62.1) um, in the pointwise lanes, with the 864 extra tie cells placed in its clusters; keeping each
tie's net whole took those cells away, and the overflow with them.

.. image:: pictures/r25_compact_placement.png
   :width: 480
   :alt: Placement of layout (c) at global route: row SRAMs west, banks and parameter SRAM in
         the middle, weight SRAM north-east, the pointwise unit filling the east half

.. image:: pictures/r25_compact_congestion.png
   :width: 480
   :alt: Routing congestion of layout (c): warmest along the east side of the bank column and
         in the middle of the pointwise unit, no cell above capacity

The congestion map is OpenROAD's own global route of the same placement with the routing
stage's layers and adjustments (``make compact-stage-pictures``), not the flow's router, whose
log gives the overflow above.

Routed
======

================================  ================  ================  ================
Figure (flow's timing)            (a)               (b)               (c)
================================  ================  ================  ================
Routed, setup at SS               +21.7 ps          +25.2 ps          +31.0 ps
Routed, hold at FF                +5.5 ps           -4.8 ps           +7.7 ps
After leakage recovery, setup     +15.1 ps          +15.1 ps          +15.0 ps
at SS
Timing ECO                        not recorded      604 hold buffers  nothing to mend
Final, setup at SS / hold at FF   not recorded      +15.1 / +10.4 ps  +15.0 / +7.7 ps
Router violations                 0                 0                 0
================================  ================  ================  ================

Layout (b)'s hold miss was the removal check from ``scan_mode`` into the reset synchronizer's
clear pin, at the fast corner: +10.1 ps on global routes and -4.8 ps extracted. The sign-off's
modes hold ``scan_mode`` constant, so the path is the flow's only. The derivative's routing and
recovery stages therefore check every routed figure but hold, and the timing ECO, which repairs
hold on the extracted wires, and the final stage hold it (``flow/compact.mk``).

The own checks of layout (c) all pass (``make compact-checks``): insertion delay 311.9 ps and
skew 36.8 ps with the macros at the final stage, scan shift through 8 chains of 12,442 flops
with the 54 spare flops left out by name, the reset X-check, the hand-off checks and the
abstract's pins against Release 1.0's by edge and order. On layout (b) the harness check had
failed: its top read 12.6 ps more hold on ``scan_out[5]`` than the flat timing (bound 12 ps).
Scaling the south pins had put some scan outputs 0.048 um apart where the product has 0.096 um,
and the top's router detoured that port's wire (5.0 fF against 3.4 fF in the product).
Commit ``8072a6e`` moves the south pins in groups at the product's pitch, and the check passes
on layout (c).

Not checked in R25: the sign-off command's checks, which run R26 runs on layout (c).
