=====================================================
R17 The grade on the released places, signed off
=====================================================

R17 built the grade with every setting that commit ``9a48659`` holds, from synthesis to GDS at
4 threads by make (``make grade-finish grade-picture grade-handoff``), ran the sign-off command
on the whole configuration with ``--record``, which wrote the grade's rows in
``runs/signoff.csv``, and ran the project's own checks (``make grade-checks grade-leakage``
and ``make grade-handoff-check-selftest``). The settings came from trial layouts in a scratch
build folder, described first.

Cause
=====

In R16 the grade placed its own pins and its bank column, so its abstract was not Release 1.0's.
The floorplan now reads the macros' and pins' places from Release 1.0's floorplan DEF, and
``scripts/lef_pins.py`` compares the two abstracts.

Trials on the released places
=============================

With the pins as released, ``scan_en`` enters at x = 76.6 um on the south edge, and the clock
tree stage's estimates from placement read its paths to the hclk registers at -19.6 ps
(``u_ahb.hresp``), with the stage's setup check failing. Those paths carry about 150 um of wire.
The registers' SE pins on the trunk level, one level above the flops' leaves, gave -35.3 ps,
since every copy of an hclk clock gate then joined a trunk net too, and were taken back. Routed
with the stage's setup check left out, the same layout ended at +15.0 ps of setup at SS and
+9.7 ps of hold at FF in the flow, with ten clock pins at 54.6 to 55.0 ps at the typical
corner, past the final check's guard band of 54 ps. The grade therefore checks setup from
global routing on, and aims the clock tree's leaves at 55 ps at the slow corner.

Result
======

The flow ended at +15.1 ps of setup at SS and +5.5 ps of hold at FF, with 81.5% RVT, 14.1% LVT
and 4.4% SLVT, and 62,125 placed cells. From the sign-off command's report::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       5 of 5 items passed
    PASS  goals        4 of 4 items passed
    OPEN  bench        15 of 16 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      22 of 24 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dsc_engine_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, rebuilt, levels, record

Every open item is the bench's reset_ack run, which ``tb/pending`` lists with the reason (run
R16). Workload power is 31.14 mW against the goal of 40.7 mW, static IR drop 0.78%, and the
cells 54,719 synthesized and 62,144 placed, 58.2% of the core routed.

Setup and hold by clock and group at SS and FF, from the sign-off command's reports:

==================  ====================  ====================
Group               Setup SS, FF (ps)     Hold SS, FF (ps)
==================  ====================  ====================
npu_clk, func       +12.3, +168.8         +37.1, +7.2
hclk, func          +620.8, +1000.9       +31.6, +9.7
crossings, func     +22.8, +208.8         not timed
npu_clk, shift      +5589.1, +5781.0      +37.1, +7.2
hclk, shift         +4750.7, +4839.2      +31.6, +9.7
crossings, shift    +62.0, +456.7         not timed
==================  ====================  ====================

``make grade-timing-classes`` on the grade's placed, clock tree and final databases gives the
worst setup path of each class at SS in the flow's own timing (estimates from placement for the
first two, the stage's extraction for the last):

============================  ===============  ================  ================
Class                         Placed (ps)      After tree (ps)   Final (ps)
============================  ===============  ================  ================
``scan_en``                   -17.2            -27.6             +21.5
SRAM clock gate enables       +129.1           +41.9             +16.4
``act_*`` inputs              +101.2           +51.5             +23.5
``res_tready``                +43.5            +11.5             +16.5
``res_*`` outputs             +212.0           +136.7            +117.0
``npu_rst_n``                 +793.1           +496.5            +511.8
Pointwise product stage       -8.5             +19.5             +15.5
Pointwise accumulate          +0.8             +24.0             +15.1
SRAM inputs                   +53.6            +51.6             +17.6
============================  ===============  ================  ================

After the tree the worst ``scan_en`` path ends at an hclk register
(``u_ahb.u_npu_reset_sync.q``), which the stage's check of hold alone lets through, and the
routed layout closes it.

The worst setup path at SS runs from ``res_tready`` to the enable of ``u_res.u_skid_gate``'s
first copy (+12.3 ps), and the worst hold at FF from ``u_act_input.g_beat[1].data[34]`` to
``u_row_sram0``'s data input (+7.2 ps). The paths from ``scan_en`` to the hclk registers keep
+22.8 ps within the crossing bound.

.. image:: pictures/r17_grade1200.png
   :width: 560
   :alt: Routed layout of the 1.2 GHz grade in run R17, macros and pins in Release 1.0's places

The picture is drawn by ``make grade-picture`` from the grade's final DEF.

Own checks
==========

``make grade-checks`` passed every check:

* clocks, insertion 308.9 ps and skew 42.4 ps with the macros, at the slow corner;
* Vt mix, at most 13.0% SLVT (after routing repair) and 81.5% RVT in the final netlist;
* utilization, 54.7% of the core on the scan netlist;
* floorplan check, 0 misses; scan shift, 8 chains, 12,442 flops; reset, every control output
  known;
* hand-off: both SDC files read alone at 833 ps, and the harness within its bounds, with
  ``npu_rst_n`` at 733.4 ps of slack at the top and 502.4 ps flat at SS;
* ``lef_pins: PASS the outline and all 248 pins, shapes and layers equal``.

``make grade-handoff-check-selftest`` passed, and its harness part failed the view with
``npu_rst_n``'s arc made 1,000 ps late (-266.6 ps at the top). The hand-off check first
failed on the grade's SDC files (``npu_clk period 833.0 matches the specification in neither
ns nor ps``), because it read the block's limits; commit ``db68f13`` gives it the grade's, and
the checks above ran with it.

``make grade-power-window grade-power-parts`` gives 46.42 mW over the layer's own window, from
31,881.3 to 53,788.8 ns of the workload run at 833 ps, against 42.56 mW for Release 1.1 at
943 ps (run R14); the README gives both by part.

``make grade-leakage`` gives 1.570 mW at SS for the grade and 1.480 mW for Release 1.1, the
SRAMs' 1.16 mW included in both. Leakage recovery took the grade from 1.890 mW, with 13.0%
SLVT, to 1.570 mW.

Not clean in R17
================

During R17 the tools include gained a variable (commit ``bee4e85``), which changed the input
stamp of every stage, so the checks built the grade again while the sign-off run read its
folder. Both builds ran the same scripts and settings at 4 threads, and the flow gave the same
figures. The release run R18 rebuilds everything from a fresh clone.
