=======================================
R15 Placed trial of the grade at 833 ps
=======================================

R15 laid out Release 1.1's RTL (``rtl/`` with ``eco/eco1.patch``) at npu_clk 833 ps with the
released flow and settings, to budget the path classes that the timing plan of the 1.2 GHz
grade named before choosing any fix. It ran on edits that commit ``38927a3`` later took in,
with one grade setting only, the core fixed at the released 187.488 x 144.180 um, and with the
clock tree script's new rule for the macros' own gates, which took each gate to the place of the
macro's clock buffer. Synthesis, the scan swap, the placement, the tree, routing, leakage
recovery and fill ran at 8 threads. The stage checks of the clock tree and the routed stages
were run without setup and hold, so that the trial reached a routed layout; the sign-off command
then ran ``slack``, ``electrical`` and ``clocks`` on it.

Synthesis at 833 ps gave 54,728 cells and 9,093 um2 after the scan swap, against 8,806 um2 at
943 ps, so the released core is 54.7% used against 53.7%.

Classes
=======

``make grade-timing-classes`` reports the worst setup path of each class at the slow corner, in
a session of its own on the stage's database. The placed figures use ideal clocks and
placement estimates, the tree's figures the built tree after repair.

============================  ===============  ================  ===================================
Class                         Placed (ps)      After tree (ps)   Worst endpoint after the tree
============================  ===============  ================  ===================================
``scan_en``                   -49.6            +6.9              ``u_ahb.host_wdata[27]`` SE
SRAM clock gate enables       +153.1           +72.1             ``u_row_sram2`` gate
``act_*`` inputs              +107.6           +64.8             ``u_act_input.act_tready``
``res_*`` outputs             +211.7           +116.6            ``res_tlast``
``res_tready``                +35.0            +30.9             ``u_res.rows_done[3]``
``npu_rst_n``                 +795.3           +525.3            ``u_reset_sync.release_chain[0]``
AHB inputs                    +619.2           +589.2            ``u_ahb.state[1]``
Pointwise product stage       -0.1             +3.7              ``u_pw.product[3][3][15]``
Pointwise accumulate          +56.6            +3.9              ``u_pw.gen_column[4].held[5][18]``
SRAM read data                +215.0           +143.9            ``u_ctrl.host_rdata[1]``
============================  ===============  ================  ===================================

The review of the timing plan, worked from the 943 ps records, expected ``scan_en`` at about
-52 ps, the SRAM gate enables at about -83 ps and ``act_tvalid`` at about -101 ps. Those
records read slacks that leakage recovery had spent down to its 15 ps guard band, which do not
scale with the period. At 833 ps only ``scan_en`` missed at placement, by its RVT tree, whose
root drove 14 branches across the die and took two repair buffers of 56 and 60 ps. The clock
tree stage's repair closed every class to within 0.3 ps, and left the paths from ``scan_en`` to
the hclk registers the worst (-0.3 ps in the stage's own report).

Routed
======

The routed layout ended at +15.0 ps of setup at SS and +11.4 ps of hold at FF in the flow,
with 82.6% RVT, 13.8% LVT and 3.7% SLVT after recovery. From the sign-off command::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed

The worst setup in sign-off is +11.8 ps at SS, from ``scan_en`` to
``u_pw.gen_column[2].held[5][10]``, and the worst hold +11.1 ps at FF. The paths from
``scan_en`` to the hclk registers have +29.5 ps: their input delay counts from the npu_clk
reference, 263 ps into the tree, and the crossing bound of 833 ps ends without the hclk tree,
so the tree from the south pin to the hclk registers under the north edge has about 180 ps.
The project's clock report gives an insertion delay of 291.5 ps and a skew of 52.5 ps with the
macros.

One own check failed. The weight SRAM's gate stood 80 um from the nearest register feeder of
the tree, and its clock pin saw a 65.6 ps edge at the typical corner against the 60 ps limit.

Decision
========

No class needs the RTL changes that the plan held in reserve: no second product stage, no
registered activation beat and no enables a cycle ahead. The grade keeps Release 1.1's RTL, and
its fixes are settings of the flow (run R16): a faster ``scan_en`` tree kept from leakage
recovery, and the macro gates hung where the register clock gates hang.

Not checked in R15: the rest of the sign-off command's checks, the hand-off views and the
project's other checks.
