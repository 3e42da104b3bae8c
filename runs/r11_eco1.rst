==================================
R11 ECO 1, SRAM clock gates
==================================

R11 is the first sign-off of ECO 1 on the released layout, at commit ``93cbf4d``. The release's
final database was rebuilt by make from ``rtl/`` as in R10, and the ECO stages ran on it:
``eco1_1_gates``, ``eco1_2_hold`` and the ECO's ``6_final``. The sign-off command then ran the
ECO's configuration whole, the project's own checks ran on the ECO's files (``make
eco1-checks``), and ``make power-window`` and ``make power-parts`` gave the power by part of
R10's and R11's layouts. A second run of the ECO's configuration with ``--record`` wrote its rows
in ``runs/signoff.csv``. Between the two, a comment of ``flow/eco1_hold.tcl`` was corrected, and
make ran that stage again, which wrote the same database, so the final stage did not run again.

Cause
=====

The power report of R10 gives 51.7 mW on the workload, and 25.7 mW of it is the clock-pin energy
of the nine SRAM macros in their views, which charge every edge whether ``ce_in`` is high or
not. Every macro clock ran free, while the workload accesses a row SRAM in 9.2% of its cycles, a
bank in 22.7%, the parameter SRAM in 7.4% and the weight SRAM in 14.3%.

Trials
======

Four gate cells were tried on the released layout, each in the place of the macro's own
BUFx12f and with the weight SRAM's last delay buffer taken out, by the ECO's first stage with the
cell changed. Release 1.0's mean macro clock arrival is 282.2 ps at SS.

==============  ======================  ==========================  ======================
Gate cell       Mean macro arrival      Worst setup at SS (flow)    Worst hold at FF (flow)
==============  ======================  ==========================  ======================
ICGx2           334.3 ps                +15.1 ps                    -14.2 ps (TNS -340.8)
ICGx5           301.8 ps                +15.1 ps                    -0.9 ps
ICGx5p33DC      296.0 ps                +14.2 ps                    +2.6 ps
ICGx8DC         288.8 ps                +14.2 ps                    +5.5 ps
==============  ======================  ==========================  ======================

ICGx2 gave the weight SRAM's clock pin a 160 ps edge at SS. ICGx8DC holds the macros closest to
their release arrival, so the patch and the ECO use it. The enable cell of each gate is found
from the macro's ``ce_in`` cone with ``scan_en`` at 0: OR2 at the three row SRAMs and banks 0
and 3, NAND2 at banks 1 and 2 and the weight SRAM, and NAND3 at the parameter SRAM.

With the gates in, four endpoints had hold under 7 ps at FF in the flow, three of them macro
inputs (``u_row_sram0`` ``wd_in[38]`` at 5.5 ps and ``wd_in[5]`` at 6.5 ps, ``u_bank1``
``wd_in[9]`` at 6.2 ps), and the fourth a scan input at 6.7 ps, as in the release. The layout
tool's hold repair with a 7 ps margin inserted 1,021 buffers for them and would have rerouted
1,999 nets, so the hold stage puts one BUFx2 in front of each macro input under 7 ps instead,
which brought the flow's worst hold at FF back to the release's 6.7 ps.

Result
======

From the sign-off report of the ECO's configuration::

    PASS  slack        42 of 42 items passed
    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 10 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       4 of 4 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL dsc_engine_eco1 (not signed off): 30 passed; failed: record; not applicable:
      antenna, rebuilt, levels

``record`` failed only because ``runs/signoff.csv`` had no rows of the ECO. The run with
``--record`` wrote 15 figures and gave the same results::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsc_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record From ``make eco1-checks``::

    insertion delay 310.6 ps (limit 350)
    skew 51.1 ps with macros, 51.1 ps registers alone (limit 80)
    vt_mix: pass, SLVT 3.8% (at most 32.0%), RVT 84.5%
    utilization: 57.2%
    scan: PASS 8 chains, 12442 flops
    xcheck: PASS every control output known and at its idle value after reset
    func slow setup: worst difference -40.9 ps at scan_out[7]
    func slow hold: worst difference +11.0 ps at hrdata[13]
    harness_check: PASS
    eco1-checks: every check passed

Worst slack by clock, from the sign-off timing reports (ps), with R10's in brackets:

==========  ======  ===============  ===============  ==========  ==========  ===============
Mode        Corner  npu_clk setup    npu_clk hold     hclk setup  hclk hold   Crossing bounds
==========  ======  ===============  ===============  ==========  ==========  ===============
func        SS      +12.3 (+13.6)    +32.8 (+33.1)    +612.8      +31.5       +44.7 (+44.9)
func        FF      +233.6           +4.8 (+5.8)      +994.6      +10.2       +255.2 (+256.3)
shift       SS      +5491.1          +32.8 (+33.1)    +4788.0     +31.5       +44.9
shift       FF      +5742.6          +4.8 (+5.8)      +4856.6     +10.2       +515.1
==========  ======  ===============  ===============  ==========  ==========  ===============

The worst setup path still runs from the scan-enable input to a clock gate of ``u_dw``, and the
worst hold path from ``act_tdata[22]``, as in R10. Both lost about a picosecond because the
clock nets above the new gates were routed again and ICGx8DC's clock pin (5.7 fF) loads them
more than BUFx12f's (2.3 fF) did, which delays the other sinks of those nets. The worst setup at
a gate's enable is +27.2 ps at SS in the flow (``u_row_sram2``), against the release's worst
of +13.6 ps. The macros' clock arrival at SS, in ps:

=====================================  =======  =======  ======
Macro                                  R10      R11      Change
=====================================  =======  =======  ======
``u_act_input.u_row_sram0.u_macro``    285.1    293.4    +8.4
``u_act_input.u_row_sram1.u_macro``    282.1    287.9    +5.9
``u_act_input.u_row_sram2.u_macro``    280.2    286.3    +6.1
``u_bank_arbiter.u_bank0.u_macro``     279.1    287.6    +8.5
``u_bank_arbiter.u_bank1.u_macro``     280.5    290.4    +10.0
``u_bank_arbiter.u_bank2.u_macro``     283.4    291.6    +8.2
``u_bank_arbiter.u_bank3.u_macro``     274.8    282.5    +7.8
``u_ctrl.u_param_sram.u_macro``        286.8    293.4    +6.7
``u_pw.u_weight_sram.u_macro``         288.2    285.9    -2.3
=====================================  =======  =======  ======

The ``frozen`` figures are 30 cells added, 10 removed, none resized or moved, and 64 nets
rerouted. The gate of ``u_bank1`` was the one cell that the legalizer moved more than a row
(3.6 um), since no place was free nearer, and its macro has the largest change of arrival.

Power by part (``make power-parts``), in mW, over the whole workload run and over the layer's
window from 31,956 to 55,939 ns:

============================  ==========  ==========  ==========  ==========
Part                          R10 whole   R11 whole   R10 layer   R11 layer
============================  ==========  ==========  ==========  ==========
Macros, clock-pin energy      25.67       3.99        25.67       9.26
Macros, other Liberty power   1.45        1.25        1.65        1.37
Macros, fixed figures         12.50       12.50       12.50       12.50
Clock tree buffers            3.90        3.74        3.90        3.74
Clock gates                   1.17        1.20        1.75        1.81
Registers                     3.41        3.24        5.85        5.63
Logic                         3.61        3.53        8.26        8.14
All                           51.71       29.46       59.57       42.45
============================  ==========  ==========  ==========  ==========

The clock-pin energy is each macro's clock edges, from the activity of the net at its clk pin,
times the 1.345 pJ that its view charges for an edge. The goal of 36 mW holds on the workload
run. Over the layer alone the ECO's layout draws 42.5 mW, and the views overstate the saving,
because a compiled memory spends far less on a deselected cycle than on an access.
``scripts/power_parts.py`` was seen to fail on a bad input: given R11's run with R10's netlist,
it stopped on clock drivers that the run's activity does not have.

Not checked or not met: the bench's SRAM models no longer see a clock edge without ``ce_in`` in
function mode, so their scrambling of stale read data goes quiet (the bench is locked). The ECO's
mutant draw leaves one survivor, the same condition in ``ctrl_regs`` as in Release 1.0's draw.
